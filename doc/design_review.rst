Design review
=============

The plan was reviewed twice before design work, by working concrete cases through it, and the
message and slice pipeline models were then run. Every case that
failed is listed below with its severity, the fix in the specification (or the reason for none)
and the testbench run (``+test=NAME``) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A write and a read of one line on consecutive cycles. The read was released when the
       write's bitmap and counter were updated, so its DRAM read left before the write's DRAM
       write and checked old ciphertext against the new version (integrity error).
     - high
     - A same-line read waits until the write's DRAM request has been sent. The slice sends DRAM
       requests in request order, the merge keeps each source's order and the partner keeps
       same-line order.
     - ``collisions``, slice pipeline model
   * - R2
     - The eight root counters cover exactly the 2^27 data lines, so the 2^18 bitmap lines had
       no counter and a stale bitmap line could be replayed.
     - high
     - A ninth root counter over a six-level bitmap subtree. The address map is in the
       specification.
     - ``mac_fail`` (replayed bitmap line), message model
   * - R3
     - With 128-bit slice links an address-order stream fed one slice at 0.25 line per cycle and
       the whole engine reached 256 lines per 1,024 cycles.
     - high
     - 256-bit beats on ``host_req``, ``host_rsp`` and ``mem_rsp``, and a slice buffers up to 48
       writes.
     - ``workload``
   * - R4
     - A warm known-zero read took 11 cycles, because four beats of zeros crossed ``host_rsp``.
     - high
     - One beat with a zero flag, and the merge drives the zeros (8 cycles).
     - ``latency``
   * - R5
     - Bitmap fills and write-backs took slice AES slots and cut a stream to 0.478 to 0.496 line
       per cycle.
     - high
     - Bitmap lines are plaintext under the tree with the top's node MAC. Slices ask the top for
       page words.
     - *Bregenz-MEE specification*, section Tree load, ``workload``
   * - R6
     - An ``rst_n`` alone lost dirty tree nodes and the secrets, and the links reopened, so every
       later fill failed its MAC.
     - high
     - ``rst_n`` ends the protected memory, memory reads as zeros, and every ``ready`` stays low
       until firmware reloads the secrets and sets the enable. BIST is refused while enabled.
     - ``resets``, ``bist``
   * - R7
     - Credit-only links doubled the fabric's credits after a reset, deadlocked ``fab_rsp`` and
       ``dram_req``, and matched stale DRAM ids.
     - high
     - A ``ready`` level on every link, credits reloaded on its rise, ``valid`` ignored while it
       is low, and a reset-generation bit in DRAM ids.
     - ``resets``, ``reset_min``
   * - R8
     - With keys loaded, raising ``test_mode`` and ``scan_en`` shifted out H, the tree key, round
       keys, AES state and pads.
     - high
     - A rise of ``test_mode`` holds the clk domain in reset for 16 cycles before ``scan_en``
       acts, and key table and line buffer reads are gated in test mode.
     - scan shift simulation after a key load
   * - R9
     - TDO launched on the falling edge of TCK had no time against the half-period output
       budget.
     - medium
     - TDO is launched on the rising edge.
     - ``tap``, sign-off timing of ``tdo`` in every mode
   * - R10
     - The pad store was sized from the 17-cycle return path instead of the DRAM round trip. At
       3 pads a slice ran at 0.065 line per cycle.
     - medium
     - The partner's round trip is bounded at 140 cycles and the store holds 24 pads. Keystream
       work waits while it is full.
     - ``read_stream``
   * - R11
     - Slices at 1.5:1, 12 um channels and unrotatable 84 um node-cache macros give a
       380 x 339 um top (1.12:1) against the 1.2 target.
     - medium
     - None in the geometry, because 1.2 needs 28 um of empty die. The outline follows the slice
       and the ratio is reported.
     - floorplan check, README table

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Two key IDs on one page. Key 3 writes line 0 and key 5 writes line 1 of a never-written
       page. A key-tagged cache held two words of the page, each evicted word replaced the whole
       word in the bitmap line, and the line 0 bit came back set, so key 3 read zeros with good
       status.
     - high
     - Bitmap tags hold the page address only, so a page has one entry. A rekey
       leaves known-zero bits alone.
     - ``collisions``, ``rekey``, message model
   * - S2
     - Counters restart at zero after ``rst_n``. With the same keys reloaded, line X written as
       version 1 again reused its keystream and pad, and recorded old nodes verified again.
     - high
     - A 32-bit boot nonce that firmware writes before the enable enters every counter block
       and every node and bitmap-line pad block.
     - ``resets``, message model
   * - S3
     - A BIST run destroyed dirty tree state and the engine could be enabled again without a
       reset.
     - high
     - Every BIST run ends with the ``rst_n`` wipe, and the enable is refused until the secrets
       and the nonce are written again.
     - ``bist``
   * - S4
     - The 64-line buffer could not cover counter misses on the first write of a page (leaf and
       parent miss, 160 cycles), so the stream reached 476 lines per 1,000 cycles, or 394 with
       serial reads.
     - high
     - Built as the tree's fill engine. It keeps leaves installed 24 ahead of an ascending run
       and their parents 4 pages ahead, with up to 12 DRAM reads in flight. At commit 6d1f0d7
       the tree's stream test reaches 477 to 493 lines per 1,000 cycles (499 past the first
       1,024 lines), and ``workload`` 211 against 500 (121 at 00a39f1). The goal is not met,
       and the remaining limit lies outside the tree.
     - ``workload``, tree unit test (stream)
   * - S5
     - TDO changes on the rising edge of TCK. In a chain of TAPs with 1 ns of TCK skew and
       0.5 ns from ``tdo`` to the next ``tdi`` the next TAP fails hold.
     - medium
     - Launch stays on the rising edge. Chip integration places a falling-edge TCK flop between
       ``tdo`` and the next TAP.
     - ``tap`` with two TAPs in series through that flop
   * - S6
     - A one-bit reset generation matches old DRAM responses again after two resets.
     - high
     - The partner discards every response to a request that it accepted before
       ``dram_rsp_ready`` last fell, and ``ready`` stays low for longer than the 140-cycle round
       trip after every reset. The generation bit stays as a second guard.
     - ``resets`` (DRAM model holding responses across two resets)
   * - S7
     - The key-leak simulation raised ``scan_en`` together with ``test_mode`` and read H, the tree
       key, staged key words and the node cipher's first round key from the top's own chains. The
       scan swap had tied every top flop's enable to the ``scan_en`` pin, so only the slices took
       the gated enable of R8.
     - high
     - The top's scan flops take the gated enable that the slices take (``flow/scripts/scan_swap.tcl``).
     - ``make scan-mee_top``, also with ``scan_en`` raised early
   * - S8
     - The plan puts the node cache at both ends of the spine and the tree beside the steering in
       the middle. Each bank's 512-bit read and write data then cross 100 to 200 um of spine to
       the tree, next to the slice links. The top's global route overflowed by 1.7 million tracks
       at 92 um of spine, and by 396,000 at 160 um, with these buses at the head of the report.
       Measured on the placed top, the top's own logic nets ask for more horizontal track than
       the spine's logic rows hold, and the node cache's read data leads the nets in its hottest
       gcells.
     - high
     - Partly fixed in the floorplan. The top's logic was cut from 117,693 to 101,678 cells,
       which left the overflow at 1.12 million tracks. The spine is now 213 um tall, in a die
       widened to 1.11:1, the key table has left the middle of the spine for the west group,
       and cells are held back where the links enter the spine. The global route overflows by
       1,374 tracks after the clock tree, which the detailed router clears. At 178 um the
       two-way leaf sets took it to 30,362 tracks, which the router could not clear. The tree's row datapath still sits in the middle, and the top is still 1.7
       times the 60,000 cells planned.
     - ``runs/top-2.rst``, ``runs/top-3.rst``, ``runs/top-4.rst``, ``runs/top-5.rst``, ``runs/top-11.rst``
   * - S9
     - The plan gives the south link's inputs 250 ps inside the top and a minimum input delay of 0,
       both against the mean clock arrival. The top's tree waits for the slices' 330 ps of
       insertion delay, so the top's registers are clocked about 630 ps after the clock pin at SS
       and 430 ps at FF. The 5% derates on the part of the tree that the reference register and a
       port register do not share take about 63 ps of the setup budget at SS and add 43 ps to the
       hold need at FF. The inputs cross a south slice on M7, where no repeater can stand, and the
       hold buffers that FF asks for cost twice their delay at SS. Routed, the DRAM response
       misses setup by 246 ps and hold by 36 ps on the same paths.
     - high
     - Open. The south inputs need a register before they cross the slice, or the top a shorter
       tree, with the slices' clock pins reached first and the top's registers balanced against
       them. Registers in a strip of rows at the pins met the input paths on the placement
       estimate, but the tree clocked them through up to three crossings of the slice and the
       strip did not route. That strip needs its own clock buffers, crossing once. Port buffers
       alone in such strips routed and met the inputs' setup better (-129 ps), but hold then
       missed on port registers clocked away from the mean, and with the outputs' buffers there
       too the router stalled.
     - ``runs/top-5.rst``, ``runs/top-6.rst``, ``runs/top-12.rst``
   * - S10
     - The DRAM partner returns ``dram_req`` credits 2 to 25 cycles late, as the interface allows.
       The write stream sends 0.57 requests a cycle, so a line waits in the merge for a credit and
       keeps its slice's 8 beats of ``mem_req`` credit. The slice's next line cannot start and its
       AES stops, a cycle that the stream never makes up. The ``workload`` run measured 480 to 498
       lines per 1,000 cycles over 12 seeds.
     - medium
     - ``mem_req`` carries 12 beats. The merge keeps a third line slot a slice (about 2,300 flops
       at the top), and the slice counts 12 credits from reset. Nothing else in the slice changes.
       With it the run measured 500 on seeds 1 to 42.
     - ``workload`` (seeded region, late partner)
   * - S11
     - Six random lines read in turn thrash the node cache, because inclusion evicts every
       leaf below a leaf parent or higher node that leaves. Four lines 4,096 apart are leaves
       512 apart and leaf parents 64 apart, multiples of the 256 leaf and 64 level-1 sets, so
       every read fetches its leaf and its leaf parent.
     - high
     - Leaves are two-way with a hashed set index and may outlive their parent. A leaf parent
       that leaves writes back its dirty leaves and detaches them, and they stay cached clean.
       Reads use a detached leaf, and a write attaches it first.
     - tree model, ``latency``, tree unit test

Model findings
--------------

Both models pass on the specified design. Each fault below was shown by setting one of the
message model's variant switches the other way, and each is now a bench case. The slice pipeline
model found no fault in the pipeline as built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Key-tagged bitmap cache (``KEYED_TAGS``). Key 1 writes zeros to line 1 and non-zero data
       to line 0 of a page, then key 0 reads line 0. Key 0 misses, gets the backing word, which
       is still all ones, and reads zeros where integrity status is due. A shorter form of S1.
     - high
     - Bitmap tags hold the page address only (S1).
     - ``collisions``
   * - M2
     - A write's DRAM request overtakes an earlier same-line read (``WRITE_AFTER_READ_ORDER``).
       A read of line X waits on a bitmap fill, a non-zero write of X follows, and both wait on
       the same fill. The write goes first, the read then sees a cleared bit, reads the new
       ciphertext under the old version and reports integrity instead of the old value.
     - high
     - Same-line requests send their DRAM requests in arrival order. The slice keeps every DRAM
       request in request order.
     - ``collisions`` (read then write of one line on a cold bitmap page)
   * - M3
     - Without the boot nonce (``USE_NONCE``), a bitmap-line write after ``rst_n`` reuses the pad
       block of a bitmap-line write from before the reset.
     - high
     - The boot nonce of S2 also enters bitmap-line pads.
     - ``resets`` (same keys and a new nonce, DRAM model compares ciphertext and MACs across the
       reset)
