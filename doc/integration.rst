Integration notes
=================

Bregenz-MEE is placed once per DDR5 channel, between the fabric and the channel's scheduler and
data path. These notes cover what the chip around it must provide. Port and register details are
in *Interface of mee_top*.

Clocks
------

- ``clk`` at 1.4 GHz, at the channel's data rate over four, and 100 MHz in scan shift.
- ``ring_clk`` at 100 MHz and ``tck`` at 25 MHz, both asynchronous to ``clk`` and to each other. No
  timing is needed between the three domains. Every crossing inside is a handshake or a
  synchroniser.

Resets
------

- ``rst_n``, ``ring_rst_n`` and ``trst_n`` are asserted asynchronously and released inside the
  block. Minimum assertion: ``rst_n`` 240 ``clk`` cycles (171 ns), ``ring_rst_n`` 4 ``ring_clk``
  cycles, ``trst_n`` 4 ``tck`` cycles. The ``rst_n`` figure comes from the TAP handshake and holds
  whatever the other two resets do.
- Any reset may come alone and at any time. ``ring_rst_n`` and ``trst_n`` alone leave traffic
  running. ``rst_n`` ends the protected memory's contents (see the *Bregenz-MEE specification*,
  section Resets).
- In ``test_mode`` the reset synchronisers are bypassed, so the tester drives the resets directly.

Link partners
-------------

- Fabric: send only while ``fab_req_ready`` is 1 and a credit is held. Load 3 credits when
  ``fab_req_ready`` rises and drop them when it falls. Drive ``fab_rsp_ready`` as a level and
  return one ``fab_rsp_credit`` pulse per freed entry of its 16.
- DRAM partner (scheduler and data path):

  - perform requests to one line in acceptance order, others in any order;
  - answer every read within 140 ``clk`` cycles of its acceptance, counting only cycles in which
    it holds a ``dram_rsp`` credit;
  - store the 64-bit ``meta`` with every written line and return it with the line;
  - discard every response to a request accepted before ``dram_rsp_ready`` last fell, and
    perform writes accepted before it fell ahead of later writes to the line, or not at all;
  - accept 16 requests after ``dram_req_ready`` rises, return a ``dram_req_credit`` pulse per
    freed entry, and send responses only against the engine's 3 ``dram_rsp`` credits.

- The engine's 3 entries on ``fab_req`` and ``dram_rsp`` carry the full 0.5 line per cycle only
  if the fabric and the partner send within 3 cycles of a credit pulse.

- The south link's input and output delay is 464 ps each way, because the partner's ECC decode
  and encode share the cycle. The fabric link's is 290 ps.

Firmware sequence
-----------------

After every ``rst_n`` and after every BIST run:

1. Wait for ``STATUS.WIPE_BUSY`` to be 0.
2. Write ``HASH_KEY_LO``, ``HASH_KEY_HI``, ``TREE_KEY0`` to ``TREE_KEY3`` and ``BOOT_NONCE``. The nonce
   must never have been used with these secrets before (a non-volatile boot counter or a hardware
   random value).
3. For each data key ID in use, write ``KEY_DATA0`` to ``KEY_DATA3`` and ``KEY_CMD``, and wait for
   ``KEY_BUSY`` to be 0.
4. Check ``STATUS.LOADED``, write ``CTRL.ENABLE`` = 1 and wait for ``STATUS.ENABLED``.

The protected memory then reads as zeros. A rekey at run time is step 3 for one key ID. Lines
written non-zero under the old key read back as INTEGRITY afterwards and must be rewritten.

To run BIST: stop fabric traffic, clear ``ENABLE``, wait for ``STATUS.ENABLED`` to be 0, start BIST
by ``CTRL.BIST_START`` or the TAP, poll ``BIST_BUSY`` and read the results, then run the sequence
above.

TAP chaining
------------

After ``trst_n`` rises, ``tms`` must be held at 1 for 2 ``tck`` cycles, while the TAP's reset
synchroniser releases and the controller stays in Test-Logic-Reset.

``tdo`` is launched on the rising edge of ``tck``. When the block's TAP is chained with others, a
flop clocked on the falling edge of ``tck`` must be placed outside the block between ``tdo`` and the
next TAP's ``tdi``. Without it the next TAP fails hold with 1 ns of ``tck`` skew and 0.5 ns from
``tdo`` to ``tdi``. With the flop the chain has the standard timing and no extra bit. The testbench
runs two TAPs in series through such a flop.

Scan
----

- 40 chains: ``scan_in[8s+7:8s]`` and ``scan_out[8s+7:8s]`` for slice s, bits [39:32] for the top.
  Each chain is in one clock domain and is shifted with ``scan_en`` and ``test_mode`` 1, chains 0
  to 38 at 100 MHz and chain 39 (the TAP's) at the 25 MHz of ``tck``.
- Raise ``test_mode`` at least 18 ``clk`` cycles (two synchroniser edges and a 16-cycle hold) and 6
  ``ring_clk`` cycles before the first shift. ``scan_en`` has no effect earlier. The keys, H, pads,
  line-buffer data and written register data cannot be shifted out, because the holds clear them
  and reads of the key table and line buffer are gated in test mode.
- After scan, apply ``rst_n`` and run the firmware sequence.

Memory BIST
-----------

One March C- engine per level runs all 34 macros at ``clk`` speed. It is started by the ring or
the TAP and refused while ``STATUS.ENABLED`` is 1. That bit stays 1 after ``ENABLE`` is cleared
until the tree has sent its queued write-backs, so no DRAM request is made during a run. Results
are in ``BIST_RESULT0`` and ``BIST_RESULT1`` and in the TAP's ``MBIST_STATUS``. Every run ends with
a wipe that works like ``rst_n``.

Hand-off views
--------------

``make`` builds, for the top and for the slice partition: GDS, LEF, Liberty at each sign-off
corner, the routed netlist, SPEF and the SDC of each mode (``func``, ``shift``, ``bist``). The top's
pins are on the north edge (fabric), the south edge (DRAM partner) and the west edge (ring, TAP,
scan, clock and reset). M8 and M9 carry power only. VDD and VSS are taken from bumps on a 50 um
pitch over the whole outline, on M9.

The slice's views are built by ``make final-mee_slice views-mee_slice`` (Liberty for each corner
written in a session of its own). The top is routed to GDS by ``make final-mee_top``. Its timing
at the south link's port registers is not yet closed (see the README).
