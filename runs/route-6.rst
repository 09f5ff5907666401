route-6: the slice with 15 ps of hold margin
============================================

Route-5 missed hold at FF by 5.6 ps in the flow and by 0.35 ps at sign-off, on three
``mem_rsp_meta`` inputs into their port registers. Routing took about 10 ps off these paths
after the tree, where hold repair had kept only 5 ps in hand. Route-6 keeps 15 ps
(``HOLD_SLACK_MARGIN`` in ``flow/mee_slice/route.mk``, ``543fe19``). The slice RTL is unchanged,
since every RTL change of this round lies in the top.

The slice was built from the layout inputs of ``1d80e66`` with 8 threads, twice, in two build
folders, and gave the same DEF both times.

Results
-------

===============================  ====================  ====================
figure                           route-5               route-6
===============================  ====================  ====================
cells at synthesis               116,907               116,907
cells after routing              143,784               141,855
utilization after routing        66%                   66%
SLVT share                       -                     16.4%
WNS, TNS at SS (routed)          +2.6 ps, 0            -2.8 ps, -4.6 ps
hold at SS and FF                +15.0, -5.6 ps        +30.4, +2.3 ps
setup at FF                      -                     +76.0 ps
global route overflow            1,113                 1,133 (1,562 after repair)
router DRC, unrouted nets        0, 0                  0, 0
===============================  ====================  ====================

The flow's own extraction reads setup 2.8 ps short at SS on one SRAM write-data path
(``req_data_q[215]`` into ``u_buffer.u_high``'s ``wd_in[215]``), through two of the new hold
buffers. It stands in ``signoff/pending`` as ``routed_setup_mee_slice``.

Partial sign-off
----------------

``slack`` and ``electrical`` ran on route-6 first and passed, with setup at +15.0 ps and hold at
+5.9 ps over every mode and corner. The sign-off command reads the slice's setup with its own
extraction, so the flow's 2.8 ps miss is not a miss there. Then 22 more checks ran in one
partial run (``-j 3``, 2 hours 23 minutes):

===========  ======  ===================================================================
check        result  figure or note
===========  ======  ===================================================================
placement    pass    4 of 4
size         pass    2 of 2, 116,900 cells at synthesis
structure    pass    6 of 6
grid         pass    7 of 7
equiv        pass    6 of 6, with ``scan_en`` = 0 and the scan outputs left out
lvs          pass    7 of 7, metal and vias traced to the cells' pins (no ASAP7 deck)
crossings    pass    4 of 4
macros       pass    15 of 15
rtl          pass    7 of 7, 64 of 44,868 points by 20,000 random cycles
parasitics   pass    3 of 3
corners      pass    14 of 14
power        pass    3 of 3, 95.08 mW from the workload's activity
coverage     pass    3 of 3
ir           pass    2 of 2, static, over the 36 pin shapes of each rail on M6
routing      pass    6 of 6
gatesim      pass    24 of 24
exceptions   pass    3 of 3
constrained  pass    26 of 26
clocks       pass    15 of 15
sdc          pass    29 of 29
antenna      n/a
goals        n/a     no goal has a bound
===========  ======  ===================================================================

::

  figures: synth_cells=1.169e+05 die_area_um2=35990 core_area_um2=35159 cell_area_um2=17942
  wire_length_um=1.0268e+06 power_mw=95.08 timed_endpoints=91078 exceptions=10 excepted_endpoints=32
  SIGNOFF PARTIAL mee_slice (not signed off): 20 passed; not applicable: antenna, goals

Not run on route-6: ``drc``, ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``.
``lock``, ``design``, ``bench`` and ``mutants`` run in every landing check. The slice
is therefore not signed off, because no whole run has read route-6.
