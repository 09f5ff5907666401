repair-1: hangs, interlocks, reset handling and counters
========================================================

Twelve faults were reported against the RTL of ``d00bc2a``, each with an input that is legal by
the interface. Eight are mended here, each with a bench check that fails on ``d00bc2a`` and passes
on the mended RTL. The four throughput faults are analysed and stay open. The bench lines below
are from Verilator (the sign-off's simulator) and from the team's simulator (``tools/README.rst``), which
gave the same cycle counts.

Mended
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - fault
     - cause and mend
     - ``d00bc2a``
     - mended
   * - a tree node above the leaves fails its MAC (``workload``, level 1 and level 2)
     - the fill engine answered the waiting miss only when the leaf itself failed, so a failed
       parent was fetched again for ever; now a failed leaf or ancestor answers the miss with
       INTEGRITY (``d397ccb``)
     - "fabric not idle after 30000 cycles: 81 queued, 15 outstanding"
     - level-1 node fetched 64 times, ``ERR_NODE_MAC`` +64; level 2 16 times, +16
   * - ``ENABLE`` cleared and set again with node reads in flight (``workload``)
     - waiting fill slots and walk reads waited for responses that the partner discards; now the
       tree sends reads only while ``dram_rsp_ready`` is high and sends lost reads again
       (``6e6a994``)
     - "0 queued, 10 outstanding"; "DRAM read sent while dram_rsp_ready is low"
     - 6 rounds, 0 to 10 tree reads discarded in each, every read answered
   * - BIST started at once after ``ENABLE`` is cleared (``bist``)
     - the start was refused only for the enable, so March C- ran beside write-backs; now
       ``STATUS.ENABLED`` stays 1 until the tree is done and a start is refused while it is 1
       (``719fea7``)
     - DRAM read sent while ``dram_rsp_ready`` was low, ``ERR_STALE_RSP`` 1, a write outside the
       address map
     - start refused, ``ENABLED`` falls after 1 to 6 polls, no DRAM request during the BIST
   * - ``rst_n`` while the fabric or the partner holds its 16 entries (``resets``)
     - the first cycle after reset looked like a rise of the receiver's ``ready`` and reloaded 16
       credits; the send counts and their ``ready`` history now survive ``rst_n`` and clear while
       the receiver's ``ready`` is low (``7561f7f``)
     - "fabric not idle after 21632 cycles: 0 queued, 96 outstanding", more requests sent than
       credits
     - never more in flight than the receiver's room, no hang
   * - ring write cut by ``ring_rst_n`` (``ring``, ``reset_min``)
     - the parser was reset with the node, so a word after a lost header was taken as a command;
       the parser now follows the framing through the reset and drops a packet begun before the
       node serves again (``ec25bad``)
     - response header 0x40000012 for a read of ``ID``; ``CTRL`` written by a data word
     - packets with their header in each cycle of the reset and its release dropped whole
   * - key words in the ring domain after test-mode entry or a ring reset (``tests/infra``)
     - the test-mode hold reset only ``clk``; the ring domain is now held three edges and the
       crossing clears its request data whenever the request is low (``7993b63``, ``992ddeb``)
     - 15 failures: key word left in ``command_data``, ``request_data`` or ``ring_out_data``
     - no key word in any ring-side or crossing flop once the hold ends
   * - several slices fail a line MAC in one cycle (``mac_fail``)
     - the pulses were ORed; every error counter now adds the number of pulses (``6e4246a``)
     - ``ERR_LINE_MAC`` rose by 6 or 7 for 8 failures in 9 of 12 rounds
     - +8 in every round
   * - ready levels after the assertion of ``rst_n`` (``reset_min``)
     - both pins came from synchronously reset flops; each is now gated by its own reset
       synchroniser, cleared by the pin (``5628b58``)
     - ``fab_req_ready`` high at 2 edges and ``dram_rsp_ready`` at 1 after the assertion
     - both low at every edge, at six phases

Checks made stronger at the same time: the ``workload`` and ``read_stream`` runs fail below 500
(they failed below 475), ``read_stream`` reads in address order, and the first ring and TAP accesses
after their resets are sent exactly at the wait that the interface gives.

Open
----

- Write stream, 487 to 500 on some regions in the report. Our bench gives exactly 500 on each of
  the four named regions with its own partner, and 488 to 496 when the partner returns
  ``dram_req`` credits 2 to 25 cycles late. The steer's 84-entry pool reaches 84 every 512 cycles,
  so the stream has no spare rate. A larger pool moves the stall to the slices' line buffers, and a
  version pipeline that takes a request every cycle failed the tree's unit test.
- Read stream in address order: 378 end to end and 440 between the 128th and 896th answer,
  against 500. When a slice's next page arrives, about 18 reads of its last page still hold
  line-buffer entries, so the head request stops ``fab_req`` for all four slices. A 32-entry
  side pool for reads in the steer (about 3,000 cells) or a slice change would mend it. Listed in
  ``signoff/pending``.
- Subtree eviction: the walk now goes on at the evicted node's parent (``999fe92``), which took
  the first read behind about 311 dirty nodes from 32,101 to 11,990 cycles in the tree's unit
  test. Handing finished nodes to a write-back queue would bring it to a few thousand.
- Node-cache thrash: a model of the set mapping gives 4.1 tree reads per read for six random lines
  and 2.0 for lines 4,096 apart, as reported. Dropping inclusion with two-way hashed leaves removes
  both, but it changes the specification's Integrity tree and needs a design review first.

Found on the way, not mended
----------------------------

- H, the tree key and the nonce can be written as soon as ``ENABLE`` is 0, while the tree may
  still MAC write-backs under the old key.
- The delay from the assertion of ``rst_n`` to the fall of the ready pins goes through the
  synchronisers' clear arc, which no timing check bounds.
- A TAP-only tester cannot read ``ENABLED``, so it can only retry a refused BIST start.
- The bench hangs in pure four-state simulation at ``d00bc2a`` and after (reads never answered);
  with a random two-state start of the design every run passes. The merge's ``generation`` bit
  turns at the end of each reset and has no reset value, so in four-state simulation it stays
  unknown, and so does bit 9 of every DRAM request's ID, which no response then matches.
- After scan the ring node keeps its scanned state unless ``ring_rst_n`` is applied with an idle
  ring cycle in it.
- The netlist key-leak simulation with the new test-mode sequence has not run, since it needs the
  new layout's netlist.
