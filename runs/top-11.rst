top-11: the top with two-way leaf sets, in a 213 um spine
=========================================================

The RTL of ``1d80e66`` gives the node cache two-way hashed leaf sets with detached leaves
(``runs/repair-3.rst``), and each request assembly a slot pointer of its own for write lines. Both
change only the top, so the slice of route-6 (``runs/route-6.rst``) stands under every trial
below. The top grew from 110,965 to 112,243 cells at synthesis.

The landing check of ``ef2e34c`` laid the top out on that RTL with the DRAM request's output
registers in the south port region (``21b9828``). Its detailed router stopped with violations
left and unrouted nets::

  [WARNING DRT-9910] 6501 violations are left after 9 rounds; this call does not close the route.
  [INFO DRT-9984] Why: the count falls too slowly to reach 0 (4846 to 4941 in 16 passes).
  Error: detail_route.tcl, 79 Design has unrouted nets.

Cause
-----

The global route after the clock tree ended 26,569 tracks over in that layout, against 17,571 in
top-10, and 36,114 after the repair of slew and load on global routes. With the output registers
back in the spine (trial A) it was 30,362. All of it is on the horizontal layers, while the
vertical ones stay under 40% used (trial A):

=====  ==========  ===========  =======
layer  direction   usage        over
=====  ==========  ===========  =======
M2     horizontal  41.7%        16,998
M3     vertical    38.1%        83
M4     horizontal  49.8%        10,711
M5     vertical    30.7%        68
M6     horizontal  48.9%        2,460
M7     vertical    26.8%        42
=====  ==========  ===========  =======

The overflow lies in the lower middle of the spine (x 175 to 375 um, y 150 to 275 um), where
the merge's assembly and collect slots, its response queue and the tree's fill engine sit between
the south mouth and the node cache banks at both ends of the spine. A lower placement density
left it as it was, so the spine lacked horizontal tracks, and it was made taller.

Trials
------

Every trial ran at 8 threads on the netlist of ``1d80e66`` and the slice of route-6. Slack is at
SS with placement parasitics, and overflow is the global route's after the clock tree, then after
the repair of slew and load.

==========================================  ==================  ================  ================================
trial                                       placed WNS, TNS     overflow          detailed route
==========================================  ==================  ================  ================================
output registers in the south region, 178   -530.5 ps, -1,181   26,569 / 36,114   6,501 after 9 rounds, stopped
um spine (the landing check's layout)
south port strip under the slices           -1,452 ps           15,591 / 25,629   4,403 after 3 rounds, stopped
A: registers back in the spine, 178 um      -217.5 ps, -228.4   30,362 / 40,148   not run
B: A at a density of 0.65                   -220.9 ps, -242.9   30,029 / 38,765   not run
D: A at a density of 0.62                   -243.5 ps, -197.5   not run           not run
E: A with a 195.75 um spine                 -244.3 ps, -213.7   12,794 / 12,967   112 after 23 rounds, stopped
F: A with a 213.03 um spine                 -215.8 ps, -108.1   1,374 / 2,674     0 after 11 iterations, 5.7 min
==========================================  ==================  ================  ================================

TNS is in ns. The strip trial is the one of ``runs/top-6.rst`` on the new RTL, with the die
5.4 um taller. F is now the floorplan (``a7b3970``): the spine grows by 34.56 um and the die
widens by as much, to 583.632 x 527.85 um (1.106:1). The output registers leave the south port
region, because with them there placed setup was 313 ps worse on the same spine.

Results
-------

Built again from the committed inputs of ``a7b3970`` at 8 threads, which gave the same figures as
trial F.

===============================  ====================  ====================
figure                           top-10                top-11
===============================  ====================  ====================
die                              549.07 x 493.29 um    583.63 x 527.85 um
top cells at synthesis           110,965               112,243
top cells after routing          -                     180,393
SLVT share after routing         -                     24.8%
placed setup at SS               -199.6 ps             -215.8 ps
placed TNS at SS                 -74.9 ns              -108.1 ns
global route overflow            17,571                1,374
routed setup at SS               -355.5, -437.0 ps     -284.6, -364.7 ps
routed TNS at SS                 -423.6, -433.7 ns     -563.5 ns after the ECO
routed hold at SS                -40.5, +0.9 ps        -42.7, -33.3 ps
routed setup at FF               -119.6 ps             -84.1 ps
routed hold at FF                +1.5 ps               -12.1 ps
router DRC, unrouted nets        0, 0                  0, 0 (and after the ECO)
===============================  ====================  ====================

Where two figures stand, the first is before and the second after the routed ECO. The ECO added
1,031 cells (95 slew and load buffers, 936 hold buffers) and took up the wires of 450 nets, and
its detailed route closed in 5 minutes.

The setup misses at SS are the south link's data into their port registers (review S9), now
joined by the version pipeline's issue address into the node cache macros (-269.0 ps), which
stand 17 um further out at each end of the spine, and each header queue's read pointer into the
DRAM request registers (-238.8 ps). The slot pointer of ``6ac4fe2`` did not take that path off,
because the arbiter's grant still reads the head entry's write flag. The hold misses are eight
south link inputs, whose setup misses too, so the ECO's hold repair stopped there (RSZ-0064).

Partial sign-off of top-11
--------------------------

``slack`` and ``electrical`` ran on top-11 (``-j 2``, 1 hour 43 minutes). Against top-9's run:

===============================  ========================  ========================
item (func)                      top-9                     top-11
===============================  ========================  ========================
setup at SS                      -399.8 ps, 6,262 ends     -387.8 ps, 5,953 ends
setup at FF                      -117.4 ps, 99 ends        -98.0 ps, 62 ends
hold at SS                       -18.8 ps, 22 ends         -32.2 ps, 44 ends
hold at FF                       -25.1 ps, 356 ends        -20.9 ps, 34 ends
output setup at SS               -184.2 ps, 531 ends       -141.2 ps, 377 ends
pins over the slew limit at SS   197, worst 541.6 ps       142, worst 502.1 ps
===============================  ========================  ========================

The worst setup and hold paths are the south link's inputs into their port registers (review
S9), and the worst output path is ``rst_n`` to ``dram_rsp_ready``. One item is new: the minimum
period at the slices' clock pins, -2.8 ps at SS in func and bist, which the slice's slow timing
view gives from route-6's flow extraction (the slice's own sign-off reads +15.0 ps setup). Every
failing item has its pending row. The slew misses were not traced.

::

  FAIL  slack        40 of 63 items passed, 6156 s
  OPEN  electrical   10 of 19 items passed, 6147 s
  figures: period_ns=0.714 setup_slack_ns=-0.3878 hold_slack_ns=-0.032223

A second partial run on top-11 (``-j 3``) gave:

===========  ======  ===================================================================
check        result  figure or finding
===========  ======  ===================================================================
size         open    111,960 cells counted against at most 90,000 (pending)
structure    pass    6 of 6
placement    pass    4 of 4
grid         pass    7 of 7
crossings    fail    10 of 13: crossings with no entry, 10 in func, 10 in bist, 235 in shift
===========  ======  ===================================================================

The unlisted crossings in func and bist start at ``rst_n``, which since the ready-level mend
(``runs/repair-1.rst``) lowers ``fab_req_ready`` and ``dram_rsp_ready`` at once. Both levels feed
clk flops in the steer, the merge and the tree (``u_steer.ready_inverted``, ``credit_inverted``,
the request queue's count and write pointer, ``u_merge.rsp_ready_inverted``,
``rsp_credit_inverted``, ``port_valid`` and ``u_tree.rsp_open``), which then sample a level that
falls with no relation to ``clk``. Those in shift run from ``u_reset_ctrl.u_ring_done_sync.q``
(clk), the synchronised end of the ring's test-mode hold, through the gated scan enable into the
ring_clk and tck registers.

Both groups were then read in the RTL. The link registers take the falling level in at most the
two clk edges before ``link_rst_n`` (registered from the core reset) resets them. A request, credit
or tree read taken in that window is wiped by the reset, or answered with the old DRAM generation
and dropped, and a sender reloads its credits when ``ready`` rises, so only the assertion crosses
and nothing of it survives the reset. The ring's hold flag is static in shift once ``test_mode``
has settled, like the hold counter that already had an entry. Each group got an entry of scheme
``other`` with that reason (``signoff/mee_top.toml``). The crossings check alone on the same
layout (``--only crossings``) then found no unlisted crossing, and failed only on the three
pending rows, which were removed.

Not run on top-11: the sign-off command's other checks (among them DRC, LVS, power, IR drop and
equivalence; the landing check's own equivalence proof passes), flat timing and the scan
simulations.
