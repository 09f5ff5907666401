Runs
====

Slack is at the slow corner (SS, 0.63 V, 100 C) with placement parasitics and ideal clocks, in
ps. Cells are from synthesis (the top without its slices). Overflow and DRC stay empty until a
level is routed. Bench figures are lines per 1,000 cycles of the workload run.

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

Records
-------

- ``trial-1.rst``: first synthesis and placement of both levels, and the top's size.
- ``bench-1.rst``: the first bench under the sign-off command, and the mutant check that could
  not start.
- ``ci-1.rst``: both levels placed from a clean checkout after the area cut and the tree's fill
  engine.
