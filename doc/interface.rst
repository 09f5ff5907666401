Interface of mee_top
====================

This is what the engine shows at its ports and registers. A testbench built from this page and
the sections Address map and Formats of the *Bregenz-MEE specification* should be able to check
every response.

Ports
-----

All ports except the ring, TAP and the asynchronous reset pins belong to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 5 6 67

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 714 ps in functional mode and BIST, 10 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - core reset, asserted asynchronously, released through a synchroniser
   * - ``ring_clk``
     - in
     - 1
     - register ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - ring reset, asserted asynchronously
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 32
     - ring words toward the engine's node, one word per ``ring_clk`` cycle while valid
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 32
     - ring words leaving the node, data driven as zero while not valid
   * - ``tck``, ``tms``, ``tdi``
     - in
     - 1
     - test access port, ``tck`` 40 ns
   * - ``trst_n``
     - in
     - 1
     - TAP reset, asserted asynchronously
   * - ``tdo``
     - out
     - 1
     - launched on the rising edge of ``tck``, see the chaining rule below
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan controls, ``test_mode`` static during a test
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - scan chains, bits [8s+7:8s] slice s, [39:32] top
   * - ``fab_req_valid``
     - in
     - 1
     - fabric request, ignored while ``fab_req_ready`` is low
   * - ``fab_req_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``fab_req_addr``
     - in
     - 27
     - line address (8 GiB)
   * - ``fab_req_key_id``
     - in
     - 7
     - data key ID
   * - ``fab_req_id``
     - in
     - 8
     - returned on ``fab_rsp_id``. Ids need not differ.
   * - ``fab_req_data``
     - in
     - 512
     - write data, ignored for reads
   * - ``fab_req_ready``
     - out
     - 1
     - level, engine out of reset, swept and enabled
   * - ``fab_req_credit``
     - out
     - 1
     - pulse, one of the 3 request entries freed
   * - ``fab_rsp_valid``
     - out
     - 1
     - one response per request, writes included
   * - ``fab_rsp_id``
     - out
     - 8
     - id of the request
   * - ``fab_rsp_status``
     - out
     - 2
     - 0 OK, 1 INTEGRITY, 2 and 3 never sent
   * - ``fab_rsp_data``
     - out
     - 512
     - read data, zeros for writes and for INTEGRITY
   * - ``fab_rsp_ready``
     - in
     - 1
     - level from the fabric, the engine loads 16 credits when it rises
   * - ``fab_rsp_credit``
     - in
     - 1
     - pulse, one fabric response entry freed
   * - ``dram_req_valid``
     - out
     - 1
     - request to the channel
   * - ``dram_req_write``
     - out
     - 1
     - 1 write (no response), 0 read
   * - ``dram_req_addr``
     - out
     - 28
     - DRAM line address, see the address map
   * - ``dram_req_id``
     - out
     - 10
     - {generation, source[2:0], tag[5:0]}, source 0 to 3 slice, 4 tree
   * - ``dram_req_data``
     - out
     - 512
     - write data
   * - ``dram_req_meta``
     - out
     - 64
     - 64 bits the partner stores with the line (line MAC or bitmap-line MAC)
   * - ``dram_req_ready``
     - in
     - 1
     - level from the partner, the engine loads 16 credits when it rises
   * - ``dram_req_credit``
     - in
     - 1
     - pulse, one partner entry freed
   * - ``dram_rsp_valid``
     - in
     - 1
     - read data, ignored while ``dram_rsp_ready`` is low
   * - ``dram_rsp_id``
     - in
     - 10
     - id of the read
   * - ``dram_rsp_data``, ``dram_rsp_meta``
     - in
     - 512, 64
     - line and its stored metadata
   * - ``dram_rsp_ready``
     - out
     - 1
     - level, engine out of reset, swept and enabled
   * - ``dram_rsp_credit``
     - out
     - 1
     - pulse, one of the 3 response entries freed

Links
-----

The four channels (``fab_req``, ``fab_rsp``, ``dram_req``, ``dram_rsp``) use the same rules.

- ``ready`` is a level from the receiver that says it is out of reset and enabled. The engine
  raises its own ``ready`` only with its receive queue empty.
- When ``ready`` rises, the sender loads its credit count with the receiver's depth. Each
  ``credit`` pulse returns one entry and each transfer (``valid`` high for one cycle) uses one.
- A ``valid`` while ``ready`` is low is ignored, and so is its payload.
- When ``ready`` falls the sender drops its count to zero. Credits pulsed while ``ready`` is low
  are ignored.
- A receiver holds ``ready`` low from power-up, and the engine keeps its ``fab_rsp`` and
  ``dram_req`` counts over its own ``rst_n``, because the fabric and the partner keep their entries.

.. list-table::
   :header-rows: 1

   * - channel
     - receiver
     - depth
   * - ``fab_req``
     - engine
     - 3
   * - ``fab_rsp``
     - fabric
     - 16
   * - ``dram_req``
     - partner
     - 16
   * - ``dram_rsp``
     - engine
     - 3

The engine's two depths carry 0.5 line per cycle when the fabric and the partner send within 3
cycles of a credit pulse. A slower sender only lowers the rate.

The engine's ``fab_req_ready`` and ``dram_rsp_ready`` are low from the assertion of ``rst_n``, or
from the start of a wipe, until ``CTRL.ENABLE`` is set and the tag sweeps are done. At ``rst_n``
they fall without a ``clk`` edge, within a ``clk`` period of the assertion less the receiver's
input budget, so a sender sees them low at every ``clk`` edge that comes a period or more after
it. They also fall
when firmware clears ``ENABLE``. The sweeps take at least 256 cycles, so ``dram_rsp_ready`` is
always low for longer than the partner's 140-cycle round trip.

DRAM ids carry a reset generation in bit 9. It flips in the first cycle after every ``rst_n`` or
``test_mode`` hold and at every wipe. A response whose generation differs from the current one is dropped, its credit is
returned and ``ERR_STALE_RSP`` counts it.

Requests and responses
----------------------

Every accepted fabric request gets exactly one response on ``fab_rsp``, unless ``rst_n`` or a wipe
comes first, in which case it gets none.

.. list-table::
   :header-rows: 1

   * - request
     - outcome
     - ``status``
     - ``data``
   * - read of a known-zero line
     - answered from the bitmap, no DRAM access
     - OK
     - zeros
   * - read whose line MAC checks
     - decrypted line
     - OK
     - plaintext
   * - read whose line MAC fails, or whose counter chain fails
     - ``ERR_LINE_MAC`` or ``ERR_NODE_MAC`` counts it
     - INTEGRITY
     - zeros
   * - write of all zeros
     - sets the line's bit, no DRAM write
     - OK
     - zeros
   * - write of other data
     - clears the bit, one DRAM write
     - OK
     - zeros
   * - write whose bitmap fill or counter chain fails
     - not performed; a later read of the line returns its earlier content or INTEGRITY
     - INTEGRITY
     - zeros

A line that was never written since the last ``rst_n`` or wipe reads as zeros.

Requests on one address or resource
-----------------------------------

The engine answers requests in any order, so ``fab_rsp`` ids come back in any order. Where
requests meet, the outcome is fixed as below. "Before" means accepted earlier on ``fab_req``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - write W then read R of one line
     - R returns W's data (or zeros if W was all zeros), even on the next cycle.
   * - read R then write W of one line
     - R returns the data from before W. This holds also when both wait on one bitmap fill.
   * - write then write of one line
     - The later write is the line's content. DRAM sees the writes in order.
   * - all-zero write Z after a non-zero write W still in flight
     - Later reads return zeros. W's DRAM write still happens and is never read.
   * - non-zero write W after an all-zero write Z
     - Later reads return W's data.
   * - writes to different lines of one page, any key IDs
     - Each line keeps its own bit. The page has one bitmap entry, so no bit is lost.
   * - read with key ID B of a line last written non-zero with key ID A (A and B holding different
       keys)
     - INTEGRITY.
   * - read with any key ID of a line last written all zeros, or never written
     - OK with zeros.
   * - rekey of key ID K while requests of K are in flight
     - A request uses the key that the table holds when its key is read, after its last beat. A request
       answered before the ``KEY_CMD`` write used the old key and one accepted after ``KEY_BUSY``
       falls uses the new key. Any other request may use either, and the outcome of a later read
       of its line follows from the key it used.
   * - read after a rekey of its key ID, line written non-zero under the old key
     - INTEGRITY. The line must be written again under the new key.
   * - read after a rekey, line known zero
     - OK with zeros. A rekey leaves every known-zero bit in the cache and in the bitmap lines.
   * - two slices updating bitmap words of one bitmap line
     - Both updates are kept. The tree sequencer serialises the read-modify-writes.
   * - responses of different requests
     - Free order on ``fab_rsp``.
   * - DRAM requests of different sources
     - Free order on ``dram_req``. Each source's own requests keep their order.

DRAM partner obligations
------------------------

- Requests to one line are performed in the order they were accepted on ``dram_req``. A read
  returns the data of the last write accepted before it. Requests to different lines may be
  performed and answered in any order.
- A read is answered on ``dram_rsp`` within 140 ``clk`` cycles of its acceptance on ``dram_req``
  under any load. The bound counts only cycles in which the partner holds a ``dram_rsp`` credit.
  The pad store is sized for this bound.
- Every response to a request accepted before ``dram_rsp_ready`` last fell is discarded and never
  sent. Writes accepted before it fell are performed before any later write to the same line,
  or not at all.
- The partner stores the 64-bit ``meta`` with each written line and returns it with the line.
- The partner takes an id only as a tag to return. It never interprets the generation bit.

Firmware obligations
--------------------

- After ``rst_n`` or a BIST run, write ``HASH_KEY_LO/HI``, ``TREE_KEY0..3``, ``BOOT_NONCE`` and the
  data keys, then set ``CTRL.ENABLE``. A write of ``ENABLE`` before ``STATUS.LOADED`` is 1, or
  while ``WIPE_BUSY`` or ``BIST_BUSY`` is 1, is ignored. Poll ``STATUS.ENABLED``.
- ``BOOT_NONCE`` must never repeat for the same H, tree key and data keys, across resets and BIST
  runs alike. A counter kept in non-volatile storage or a hardware random value serves.
- H, the tree key and the nonce can only be written while ``ENABLE`` is 0. H must be a random
  value. With H = 0 the line MAC does not depend on the data.
- A data key is loaded by writing ``KEY_DATA0..3`` and then ``KEY_CMD``. Poll ``KEY_BUSY``
  before the next ``KEY_CMD``; a command that finds the table busy is dropped. A rekey finishes
  only while the fabric takes responses. Do not wait on ``KEY_BUSY`` while holding them. A load
  with ``ENABLE`` clear finishes while the enable stays clear.
- Clear ``ENABLE`` only with no fabric request outstanding. Clearing it lowers the ``ready``
  levels and the engine takes no DRAM response after that.
- To start BIST, clear ``ENABLE`` and wait for ``STATUS.ENABLED`` to read 0, which it does once the
  tree has sent its queued write-backs. A start before that, or with ``test_mode`` 1, is refused.
  A BIST run ends the protected memory's contents.
- After a ``ring_rst_n``, a command without a response is sent again. A register write in flight
  across the reset may or may not have taken effect.

Registers
---------

32-bit registers at word addresses, in the ``clk`` domain. WO registers read as zero. ``rst_n``
clears the error counters, a wipe leaves them.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 62

   * - address
     - name
     - access
     - fields
   * - 0x00
     - ``ID``
     - RO
     - 0x4D45_0001
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``ENABLE``, a write of 1 is ignored unless ``LOADED`` and no wipe or BIST is busy.
       [1] ``BIST_START``, write 1 to start, self-clearing, refused while ``STATUS.ENABLED`` is 1.
       A write with both bits enables, and the start is refused.
   * - 0x02
     - ``STATUS``
     - RO
     - [0] ``ENABLED``, which stays 1 after ``ENABLE`` is cleared until the tree has finished the
       work in hand, [1] ``WIPE_BUSY``, [2] ``BIST_BUSY``, [3] ``BIST_DONE``, [4] ``BIST_FAIL``,
       [5] ``BIST_REFUSED`` (sticky until the next ``CTRL`` write), [6] ``LOADED`` (H, tree key
       and nonce written since the last wipe). ``BIST_DONE`` and ``BIST_FAIL`` stay set until the
       next BIST start or ``rst_n``.
   * - 0x04, 0x05
     - ``HASH_KEY_LO``, ``HASH_KEY_HI``
     - WO
     - H[31:0], H[63:32]
   * - 0x08 to 0x0B
     - ``TREE_KEY0`` to ``TREE_KEY3``
     - WO
     - tree key [31:0] to [127:96]
   * - 0x0C
     - ``BOOT_NONCE``
     - WO
     - N
   * - 0x10 to 0x13
     - ``KEY_DATA0`` to ``KEY_DATA3``
     - WO
     - staging key [31:0] to [127:96]
   * - 0x14
     - ``KEY_CMD``
     - WO
     - [6:0] key ID, loads the staging key into that ID (a rekey when enabled)
   * - 0x15
     - ``KEY_STATUS``
     - RO
     - [0] ``KEY_BUSY``
   * - 0x18
     - ``ERR_LINE_MAC``
     - RO
     - failed line MACs, saturating
   * - 0x19
     - ``ERR_NODE_MAC``
     - RO
     - failed node and bitmap-line MACs, saturating. Counts every node or bitmap-line fetch that
       fails its MAC, so one read can add several.
   * - 0x1A
     - ``ERR_STALE_RSP``
     - RO
     - dropped DRAM responses of the other generation, saturating
   * - 0x20
     - ``BIST_RESULT0``
     - RO
     - [9:0] top macros (0 to 7 node cache, 8 and 9 key table), [15:10] slice 0, [21:16] slice 1,
       [27:22] slice 2, [31:28] slice 3 bits 0 to 3
   * - 0x21
     - ``BIST_RESULT1``
     - RO
     - [1:0] slice 3 bits 4 and 5

Slice result bits are 0 and 1 line buffer, 2 and 3 bitmap words, 4 and 5 bitmap tags. A set bit
is a failed macro.

Register ring
-------------

The ring carries 32-bit words, one per ``ring_clk`` cycle while ``ring_in_valid`` is 1. The words
of a packet are sent in consecutive cycles.

.. list-table::
   :header-rows: 1

   * - word
     - bits
   * - command header
     - {1'b1, write, hop[5:0], 8'b0, address[15:0]}
   * - response header
     - {1'b0, write, 6'd0, 8'b0, address[15:0]}
   * - data
     - write data after a write command, read data or the echoed write data after a response

A node takes a command whose hop is 0. Otherwise it decrements hop and forwards the packet, one
``ring_clk`` cycle per word. The taken command is answered by a response header and one data word.
The ring master sends the next command only after the response. Responses pass unchanged. An
address without a register reads as zero and ignores writes. A command that reaches the node
while the ``clk`` domain is in reset waits for the end of that reset. A command already handed
to the ``clk`` domain when ``rst_n`` comes is dropped without a response.

After ``ring_rst_n`` rises the ring master waits 2 ``ring_clk`` cycles before its next word,
because a packet whose header arrives in the reset or in those cycles is dropped whole, whether it
is for this node or passing through.

Test access port
----------------

IEEE 1149.1 controller without boundary scan. The IR is 4 bits.

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1BE3_3001. Selected after a TAP reset.
   * - ``MBIST_CTRL``
     - 1000
     - 1 bit. Update-DR with 1 starts BIST, refused while ``STATUS.ENABLED`` is 1.
   * - ``MBIST_STATUS``
     - 1001
     - 38 bits captured as {refused, fail, done, busy, result[33:0]}, result =
       {``BIST_RESULT1[1:0]``, ``BIST_RESULT0``}. Bit 0 is shifted out first.
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit

``MBIST_STATUS`` captures the last status fetched from the ``clk`` domain, which the TAP refreshes
continually over its crossing. A status read twice in a row is current within a few ``tck``
periods. ``tdo`` is launched on the rising edge of ``tck``. A chain of TAPs needs a falling-edge
``tck`` flop between this ``tdo`` and the next ``tdi`` (see *Integration notes*, section TAP
chaining).
