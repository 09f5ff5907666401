repair-2: stream rates, subtree eviction and node-cache conflicts
===================================================================

Four rate faults of the RTL of ``c69e038`` were worked on: the write stream's rate with a late
partner, the read stream in address order, subtree evictions that held requests, and warm lines
that kept costing tree reads. Two are mended and two are not. The bench now checks all four, and
the runs that still fail are listed in ``signoff/pending``.

Bench checks
------------

The workload run takes its region from the seed (0xDD6000 at seed 1) and its partner returns
``dram_req`` credits 2 to 25 cycles late. Before the stream it writes 1,024 lines of a far region
2^20 lines away, and after its read-back it reads that region, whose first read must be answered
within 5,000 cycles. The latency run ends with six warm random lines read 20 times each in turn,
and four warm lines 4,096 apart, which must cost no tree read. The ``read_stream`` check judges the
rate between the 128th and the 896th answer, as the workload does. Its first-to-last figure over
1,024 lines cannot pass about 420, because versions leave in fabric order at one every 2 cycles and
slice 3's first read is request 192.

Read stream: side pool in the steer
-----------------------------------

A page's 64 reads go to one slice, which holds a read's line-buffer entry until its data is
checked, so the slice stops returning credits part way through a page, and the read waiting for it
at the head of ``fab_req`` held up the other three slices. A read at the head whose slice has no
credit, or still has reads waiting, now moves to a side pool of 20 entries and frees its ``fab_req``
entry. It asks for its version as it moves, so the tree still sees fabric order (``397606f``).
The steer grew from 15,948 to 18,022 cells when synthesized alone.

Subtree eviction through the write-back queue
---------------------------------------------

The walk used to MAC and write each evicted node before searching for the next. It now pushes each
dirty node of the data tree into the fill engine's write-back queue of two and goes on, reads the
parent's row right behind each child's, and waits for the queue only while both entries are taken
(``b2118d2``, ``523eec6``). The first version of the mend sent a cancelled parent read twice when
it was granted in the same cycle, which skipped a cached child and lost bitmap words; a unit-test
case now covers it.

Write stream with a late partner
--------------------------------

Not mended. The stream sends 0.57 DRAM requests a cycle, so the 16 ``dram_req`` credits cover a
round trip of 28 cycles, and a slice's 8 beats of ``mem_req`` credit carry exactly one line in 8
cycles. A credit that comes back more than 23 cycles late therefore stops a slice's AES, and the
loss is never made up. Beats that reach the line buffer in the wrong phase of the AES ring's
entry slot also starve the write sender (450 when held there). Tried on a copy of the bench:

====================================================  =================  ==========================
variant                                               credits at once    late credits, 20 seeds
====================================================  =================  ==========================
RTL of ``c69e038``                                    500.0              478.8 to 499.6
version pipeline takes a second request on one leaf   500.0              486.6 to 500.0 (5 seeds)
steer keeps the beat phase                            500.0              496.9 to 499.7
third ``mem_req`` line per slice (12 beats)           500.0              500 on all
both of the last two                                  500.0              500 on all
====================================================  =================  ==========================

The third line changes the slice's credit count and adds about 3,000 flops to the top, so it waits
for a design review and a new slice layout. The version pipeline variant also broke the tree unit
test's cadence check and lost 219 cycles of its first pass to the read-ahead frontier.

Node-cache conflicts
--------------------

Not mended in the RTL. Each level is direct mapped on its own sets and the cache is inclusive, so
a conflict at any level evicts both lines' paths below it. The remedy (leaves two-way with a hashed
set index and one LRU bit a set, levels 1 to 6 direct mapped, no inclusion, a dirty victim whose
parent is not cached evicted through a stack of set-aside victims) was reviewed and checked in two
Murphi models, a tree protocol model of 5,541,161 states and a version pipeline model of 1,544,383
states. Their findings are rows N1 to N10 and M4 to M8 of the review.

The RTL of that organisation was built on a branch and passes the latency run's check, the tree's
unit test with a case for each review row and model counterexample, and the models. It is not
merged, because it loses the write stream: the workload fell from 498 to 194 lines per 1,000
cycles in the simulator. Without inclusion, leaf parents (64 direct-mapped sets) leave long before
their leaves (256 ways), and each dirty leaf whose parent has left hands its miss to the walk,
which waits for the fill engine to drain and fetches the missing ancestors, about 400 cycles a
leaf. The review's figures did not count this. A victim choice that prefers the way whose parent
is cached gave 455 on a scratch copy, but changes the replacement rule and needs a review of its
own. The bench's ``mac_fail`` run also picks lines that share a leaf set under the direct mapping
and would need new ones.

Figures
-------

Sign-off bench (Verilator) at seed 1 unless noted:

=====================================================  ================  =================
figure                                                 ``c69e038``       ``e579ed9``
=====================================================  ================  =================
workload sustained, late credits (lines per 1,000)     495               495
read_stream, 128th to 896th answer                     440               500
read_stream, first to last answer                      378               420
far region's first read (cycles, limit 5,000)          7,911             3,667
far region's 1,024 reads (cycles)                      10,806            6,477
warm random lines: tree reads over 120 reads           480               480
warm lines 4,096 apart: tree reads over 80 reads       160               160
tree unit test, read after a stream (311 nodes)        11,990            3,739
tree unit test, largest subtree (377 nodes)            14,275            4,569
=====================================================  ================  =================

The bench's runs took 49 s in all, over the 40 s at which sign-off notes that gate-level
simulation and mutants get slow. The mutant checks still cannot run, because workload and latency
fail with no mutant on.
