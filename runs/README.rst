Runs
====

Slack is at the slow corner (SS, 0.63 V, 100 C) in ps: at placement with placement parasitics and
ideal clocks, after routing with the router's extracted parasitics and the built clock tree.
Cells are from synthesis (the top without its slices). Overflow is the global route's, in tracks,
and DRC the detailed router's count. Bench figures are lines per 1,000 cycles of the workload run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cells
     - bench
   * - trial-1
     - working copy before ``b5bc132`` and ``c5925c9``
     - mee_slice
     - placed, repaired
     - +15.6
     - 0
     - +23.3
     -
     -
     - 108,247
     -
   * - trial-1
     - working copy before ``c5925c9``
     - mee_top
     - placed, repaired
     - -188.8
     - -221,466
     - +27.8
     -
     -
     - 235,302
     -
   * - bench-1
     - ``852de25``
     - mee_top
     - RTL bench, sign-off command
     -
     -
     -
     -
     -
     -
     - 121
   * - bench-2
     - ``6d1f0d7``
     - mee_top
     - RTL bench, own Verilator build
     -
     -
     -
     -
     -
     -
     - 211
   * - ci-1
     - ``676c6f0``
     - mee_slice
     - placed, repaired
     - +1.7
     - 0
     - +26.8
     -
     -
     - 110,629
     -
   * - ci-1
     - ``676c6f0``
     - mee_top
     - placed, no repair
     - -5,288.6
     - -41,831,184
     - -5.8
     -
     -
     - 132,786
     -
   * - route-1
     - ``2d2c617``
     - mee_slice
     - routed, GDS, sign-off stopped in DRC
     - -105.8
     - -78,047
     - +13.1
     - 568
     - 0
     - 110,629
     -
   * - route-2
     - layout inputs of ``f3aa775``
     - mee_slice
     - routed, GDS, views
     - -40.1
     - -7,495
     - +15.8
     - 590
     - 0
     - 110,576
     -
   * - bench-3
     - ``97e17fb``
     - mee_top
     - RTL bench, own Verilator build
     -
     -
     -
     -
     -
     -
     - 500 sustained, 474 end to end
   * - ci-2
     - ``6ecdb7a``
     - mee_slice
     - routed, GDS, views (as route-2)
     - -40.1
     - -7,495
     - +15.8
     - 590
     - 0
     - 110,576
     - 500 sustained
   * - ci-2
     - ``6ecdb7a``
     - mee_top
     - placed, repaired
     - -153.2
     - -64,342
     - +23.9
     -
     -
     - 124,457
     -
   * - top-2
     - ci-2 placement, flow of ``a90347a``
     - mee_top
     - tree and repair, global route stopped
     -
     -
     - +0.8
     - 1,719,895
     -
     - 124,457
     -
   * - top-2 B
     - ``128cbcb``
     - mee_top
     - placed in a 160 um spine, global route
     -
     -
     -
     - 395,731
     -
     - 118,060
     -
   * - route-3
     - layout inputs of ``dd06678``
     - mee_slice
     - routed, GDS, views
     - +18.0
     - 0
     - +18.6
     - 393
     - 0
     - 117,989
     -
   * - route-3
     - ``26e4f6d``
     - mee_top
     - placed, repaired
     - -124.6
     - -44,604
     - +21.8
     -
     -
     - 118,060
     -
   * - route-3
     - ``11cf7ce``
     - mee_top
     - placed, repaired
     - -108.7
     - -50,962
     - +23.7
     -
     -
     - 117,693
     -
   * - grt-1
     - ``dd06678``
     - mee_slice
     - global route, smaller reserves
     -
     -
     -
     - 25
     - 285
     - 117,989
     -
   * - top-3
     - ``11cf7ce``
     - mee_top
     - global route of the placement
     -
     -
     -
     - 1,323,283
     -
     - 117,693
     -
   * - route-4
     - ``17648d3``
     - mee_slice
     - routed
     - +9.5
     - 0
     - +14.2 (FF +3.9)
     - 529
     - 0
     - 117,989
     -
   * - top-3
     - ``966dbd0``
     - mee_top
     - placed, repaired
     - -112.5
     - -35,151
     - +23.5
     - 1,255,302
     -
     - 103,006
     - 500
   * - top-3
     - ``7a0343b``
     - mee_top
     - placed, repaired
     - -90.6
     - -18,421
     - +21.7
     - 1,123,201
     -
     - 101,678
     - 500
   * - top-4 B
     - scratch build of ``7a0343b``
     - mee_top
     - placed in a 144 um spine, global route
     - -95.5
     - -33,460
     - +23.5
     - 142,042
     -
     - 101,678
     -
   * - top-4 G
     - scratch build of ``7a0343b``
     - mee_top
     - placed in a 161 um spine, global route
     - -100.3
     - -24,946
     - +24.0
     - 24,135
     -
     - 101,678
     -
   * - top-4
     - ``5447662``
     - mee_top
     - placed in a 178 um spine, global route
     - -129.2
     - -28,132
     - +24.3
     - 2,908
     -
     - 101,678
     - 500
   * - signoff-1
     - layout of ``17648d3``, bench of ``f11ab90``
     - mee_slice
     - whole sign-off: 23 pass, 5 fail
     - +8.9
     - 0
     - +3.7 (FF)
     -
     - 0 (sign-off DRC)
     - 117,989
     - 500
   * - top-4 M
     - scratch build of ``5447662``
     - mee_top
     - placed, port registers in the south mouth, global route
     - -119.7
     - -40,253
     - +24.5
     - 755
     -
     - 101,678
     -
   * - top-5 a
     - ``58e3936``
     - mee_top
     - routed, GDS (no repair on global routes)
     - -246.2
     - -204,061
     - -35.7 (FF)
     - 3,760
     - 0
     - 101,678
     -
   * - top-5 b
     - ``49d0875``
     - mee_top
     - routed, GDS (slew repaired on global routes)
     - -393.0
     - -284,709
     - -37.4 (FF)
     - 3,739
     - 0
     - 101,678
     -
   * - top-5 b
     - ``564dd80``
     - mee_top
     - routed again with the scan port rename: same figures
     - -393.0
     - -284,709
     - -37.4 (FF)
     - 3,739
     - 0
     - 101,678
     -
   * - top-5 sign-off
     - layout of ``49d0875``
     - mee_top
     - partial sign-off (no DRC, LVS, benches, power, IR)
     - -388.5
     - -215,200
     - -38.0 (FF)
     -
     -
     - 101,440
     -
   * - signoff-2
     - layout of ``17648d3``, bench of ``69179a6``
     - mee_slice
     - whole sign-off, killed for want of memory after 12 checks; gate-level simulation passed
       when run alone
     -
     -
     -
     -
     -
     - 117,989
     - 500
   * - top-6
     - working copy of ``c33a962``
     - mee_top
     - port registers at the south pins, two attempts; global route stopped (not kept)
     - -1,167.0 (placed)
     -
     - -521.7 (tree)
     - 123,916
     -
     - 101,678
     -
   * - top-7
     - ``a70ebb4``
     - mee_top
     - routed, GDS, a buffer at every port
     - -331.2
     - -234,936
     - -17.7 (FF)
     - 4,012
     - 0
     - 101,678
     -
   * - signoff-3
     - layout of ``17648d3``, checkout of ``f6ac559``
     - mee_slice
     - whole sign-off with ``--record``: every check passed, power and IR drop among them;
       FAIL only for three stale pending rows
     - +8.9
     - 0
     - +3.7
     -
     -
     - 117,989
     - 500
   * - signoff-3
     - layouts of ``49d0875`` and ``a70ebb4``
     - mee_top
     - DRC stopped after 75 of 550 windows; electrical and slack of top-7
     - -344.9
     - -191,500
     - -28.0 (FF)
     -
     -
     - 101,678
     -
   * - top-8
     - ``a296ab3``
     - mee_top
     - routed, GDS, repaired RTL, one site kept beside every cell
     - -882.0
     - -216,458
     - -28.2 (FF)
     - 6,224
     - 0
     - 101,709
     - 500
   * - top-9
     - ``60f7626``
     - mee_top
     - routed, GDS, side pool and queued evictions, rst_n bounded, three sites of padding
     - -394.9
     - -548,074
     - -25.9 (FF)
     - 11,336
     - 0
     - 105,443
     - 495
   * - eco-1
     - ``29d93f6``
     - mee_top
     - routed ECO of slew, load and hold on a copy of top-9, GDS
     - -457.8
     - -557,592
     - -8.0 (FF)
     - 5
     - 0
     - 105,443
     -
   * - route-5
     - ``3949f3c``
     - mee_slice
     - routed, GDS
     - +2.6
     - 0
     - -5.6 (FF)
     - 1,113
     - 0
     - 116,907
     - 500
   * - top-10
     - ``3949f3c``
     - mee_top
     - routed, routed ECO, GDS
     - -437.0
     - -433,744
     - +0.9 (SS), +1.5 (FF)
     - 17,571
     - 0
     - 110,965
     - 500
   * - route-6
     - ``1d80e66``
     - mee_slice
     - routed, GDS, hold margin 15 ps
     - -2.8
     - -4.6
     - +2.3 (FF)
     - 1,133
     - 0
     - 116,907
     - 500
   * - top-11 T4
     - ``1d80e66``
     - mee_top
     - detailed route stopped, output registers in the south region, 178 um spine
     - -530.5 (placed)
     - -1,181,153 (placed)
     -
     - 26,569
     - 6,501
     - 112,243
     - 500
   * - top-11 A
     - ``1d80e66`` with ``21b9828`` undone
     - mee_top
     - global route, 178 um spine
     - -217.5 (placed)
     - -228,366 (placed)
     -
     - 30,362
     -
     - 112,243
     -
   * - top-11 E
     - as A, 195.75 um spine
     - mee_top
     - detailed route stopped
     - -244.3 (placed)
     - -213,675 (placed)
     -
     - 12,794
     - 112
     - 112,243
     -
   * - top-11
     - ``a7b3970``
     - mee_top
     - routed, routed ECO, GDS, 213 um spine
     - -364.7
     - -563,533
     - -33.3 (SS), -12.1 (FF)
     - 1,374
     - 0
     - 112,243
     - 500
   * - top-12 S
     - ``a7b3970`` with port strips for inputs
     - mee_top
     - routed, routed ECO, die 8.64 um taller
     - -406.4
     - -441,229
     - -54.5 (SS), -29.1 (FF)
     - 3,473
     - 0
     - 112,243
     -
   * - top-12 L0
     - ``5413bde``
     - mee_top
     - routed, routed ECO, GDS
     - -396.2
     - -371,316
     - +1.3 (SS), -16.9 (FF)
     - 1,204
     - 0
     - 114,559
     - 500
   * - top-12 L1
     - ``5413bde`` with port strips for inputs and outputs
     - mee_top
     - detailed route stopped
     - -1,235 (repair estimate)
     -
     -
     - 843
     - 2,230
     - 114,559
     -
   * - top-12 L2
     - as L1, with the grid of ``56501e8``
     - mee_top
     - detailed route stopped
     - -1,237 (repair estimate)
     -
     -
     - 1,266
     - 1,016
     - 114,559
     -
   * - top-12 L3
     - ``56501e8``
     - mee_top
     - routed, routed ECO, GDS
     - -382.6
     - -255,086
     - +3.3 (SS), +0.7 (FF)
     - 1,058
     - 0
     - 114,559
     - 500
   * - top-13
     - ``56501e8`` with port strips for inputs and ``-max_skew 40``
     - mee_top
     - detailed route stopped
     - -426.3 (tree's estimate)
     - -389,386
     -
     - 4,837
     -
     - 114,559
     -
   * - top-14 T2
     - ``e83ea19`` with pins in register order and port buffers in a strip under the slices
     - mee_top
     - detailed route stopped
     - -342.5 (tree's estimate)
     - -317,492
     -
     - 1,858
     - 6,305
     - 115,860
     -
   * - top-14 T3
     - as T2, port buffers in the mouth, output registers held there
     - mee_top
     - routed, routed ECO, GDS
     - -348.8
     - -702,456
     - +4.5 (SS), -10.6 (FF)
     - 5,922
     - 0
     - 115,860
     -
   * - top-14 T4
     - ``c121643``
     - mee_top
     - routed, routed ECO, GDS
     - -269.4
     - -353,678
     - +0.9 (SS), -0.9 (FF)
     - 3,031
     - 0
     - 115,860
     -
   * - top-15 T5
     - ``2f7a245`` with a spacing rule on every south crossing and the pins over 260 um
     - mee_top
     - global route stopped
     -
     -
     -
     - 2,092
     -
     - 115,860
     -
   * - top-15 T5b
     - as T5, the rule on the input crossings alone
     - mee_top
     - detailed route stopped
     -
     -
     -
     - 60
     - 7,063
     - 115,860
     -
   * - top-15 T5c
     - as T5, no rule
     - mee_top
     - routed, routed ECO, GDS
     - -299.2
     - -460,396
     - +4.9 (SS), +2.2 (FF)
     -
     - 0
     - 115,860
     -
   * - top-15
     - ``0cba924``
     - mee_top
     - routed, routed ECO, GDS
     - -202.2
     - -326,408
     - +3.0 (SS), +0.7 (FF)
     - 2,235
     - 0
     - 117,065
     - 500

Records
-------

- ``trial-1.rst``: first synthesis and placement of both levels, and the top's size.
- ``bench-1.rst``: the first bench under the sign-off command, and the mutant check that could
  not start.
- ``ci-1.rst``: both levels placed from a clean checkout after the area cut and the tree's fill
  engine.
- ``route-1.rst``: the slice's first route and first sign-off run, and the fixes they led to.
- ``route-2.rst``: the slice to GDS with the committed flow.
- ``scan-1.rst``: scan flush, key leak and four-state reset on the layout netlists.
- ``ci-2.rst``: the landing check with the slice routed, and the pending rows it settled.
- ``top-1.rst``: the top's first clock tree, which ran out of room in the spine for hold repair.
- ``top-2.rst``: the top's tree with hold repaired, and the global route that the node cache's
  buses overflow, in the committed spine and in two taller ones.
- ``route-3.rst``: the slice with its last RTL timing fixes, routed with no setup or hold miss.
- ``grt-1.rst``: three attempts at the slice's global-route overflow; the reserves that clear it
  leave the detailed router short.
- ``top-3.rst``: where the top's wire goes, against what the spine's horizontal layers hold, and
  the top placed again after its logic was cut.
- ``route-4.rst``: the slice routed with a buffer at every port, and its sign-off run without DRC.
- ``signoff-1.rst``: the slice's first whole sign-off run, with DRC to its end.
- ``top-4.rst``: the top placed in taller spines, with the key table moved and the link mouths
  kept thin, until its global route nearly clears.
- ``top-5.rst``: where the top's hold misses come from, the top routed to GDS, and its first
  sign-off checks.
- ``signoff-2.rst``: the slice's second whole run, which the machine's memory ended.
- ``top-6.rst``: the south link registered at its pins, which met the input paths but did not
  route, so the floorplan was not changed.
- ``top-7.rst``: a buffer at every port of the routed top, and the routed figures with it.
- ``signoff-3.rst``: the slice's third whole run, with power and IR drop passing, and the top's first
  DRC.
- ``repair-1.rst``: eight RTL faults mended with a bench check each, and four throughput faults
  analysed.
- ``top-8.rst``: the top laid out again on the repaired RTL, and the placement padding that let it
  route.
- ``repair-2.rst``: the read stream's side pool, subtree evictions through the write-back queue,
  and the write stream and node-cache faults that are not mended yet.
- ``top-9.rst``: the top laid out on that RTL with ``rst_n`` bounded, and the padding that let it
  route.
- ``top-10.rst``: both levels laid out again with the third ``mem_req`` line, four sites of
  placement padding at the top, and the routed ECO.
- ``eco-1.rst``: the routed ECO stage on top-9, the setup repair that did not route again, and the
  hold and slew repair that did.
- ``route-6.rst``: the slice with 15 ps of hold margin, and its partial sign-off.
- ``repair-3.rst``: two-way leaf sets that outlive their parents, against the node cache's
  thrashing.
- ``top-11.rst``: the top on that RTL, whose global route overflowed the 178 um spine, and the
  213 um spine that routes.
- ``repair-4.rst``: a key load while disabled, and reads whose leaves are in DRAM.
- ``signoff-4.rst``: the slice's whole run on route-6, which passed every check but the record.
- ``top-12.rst``: the top on that RTL, port buffers in strips at the pins, and the top's first IR
  run with the wider M8 and M9 meshes that followed.
- ``signoff-5.rst``: the slice's whole run on route-6 with ``--record``.
- ``signoff-6.rst``: the slice's whole run on route-6, SIGNOFF PASS.
- ``top-13.rst``: input strips with a skew limit on the top's tree, stopped on its outputs.
- ``top-14.rst``: the south pins in their registers' order and the port buffers in the south
  mouth, the top's layout since ``c121643``.
- ``repair-5.rst``: the fill engine's held fetch, and reads whose leaves are in DRAM at 345.
- ``top-15.rst``: the top on that RTL, and spacing rules and spread pins tried on the south
  crossings.
- ``signoff-7.rst``: the sign-off command's partial runs on top-15, LVS among them.
- ``signoff.csv``: the figures of each whole sign-off run made with ``--record``, as the sign-off
  command writes them.
