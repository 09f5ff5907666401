route-3: the slice with its last RTL timing fixes
=================================================

``make final-mee_slice views-mee_slice`` ran from the layout inputs of ``dd06678`` on eight
threads. Against route-2 the RTL has these changes:

- the bitmap cache compares its tags in stage B, so the miss request to the top starts from a
  register (``c6f66b4``);
- the slice control loads the head entry's kind, write flag and id a cycle ahead, checks its
  request credits with a turning mask and counts contexts by select (``f64224e``, ``899d1bf``);
- the read return writes each DRAM beat at the queue's write pointer (``dd06678``);
- the line MAC multiplies the running sum by H^2 on its own and forms both word products beside
  the loop, with a third multiplier (``cd8f35b``).

The flow changed only in the scan enable's input delays and the SRAM clock buffers
(``a90347a``). Synthesis to the three timing views took 16 minutes.

Results
-------

=========================  ==============================  ==============================
figure                     route-2 (``f3aa775``)           route-3
=========================  ==============================  ==============================
cells at synthesis         110,576                         117,989
standard cells, final      130,480                         140,216
utilization, final         64%                             65.8%
SLVT share                 25.8%                           15.6%
clock tree (SS)            insertion 233-237 ps, skew 4.7  insertion 324-334 ps, skew 10.6
hold buffers (tree, route) 903 and 1,280                   2,072 and 1,056
global route overflow      590 tracks                      393 tracks
router DRC, unrouted       0, 0                            0, 0
setup WNS (SS, extracted)  -40.1 ps, TNS -7.5 ns           +18.0 ps, TNS 0
hold WNS (SS / FF)         +15.8 / +5.9 ps                 +18.6 / +6.0 ps
placed WNS (plain tables)  -68.2 ps                        +68.7 ps, hold +24.0 ps
=========================  ==============================  ==============================

Slack is from ``flow/scripts/report_routed.tcl`` on the router's extracted parasitics. The slice's
two setup rows leave ``signoff/pending``.

The third multiplier added 7,400 cells. The synthesis estimate's worst path now runs from the
hash key register through the odd word's multiplier into the accumulator (-29 ps there), and
the routed layout meets it.

The global route still ends with an overflow of 393 tracks on 393 gcell edges, one track each,
which detailed routing clears. The target of no overflow before detailed routing is not met.

Scan, key leak and reset
------------------------

``make scan-mee_slice scan-mee_top xstate-mee_top`` ran on the routed slice (``6_final``) and the
placed top of this run:

- every chain shifts a pattern through: the slice's eight chains of 1,812 and 1,813 flops (14,500
  scan flops), and at the top chains 32 to 37 of 5,665 and 5,666, 38 of 139 and 39 of 94 (34,226
  scan flops, 25 plain);
- after a key load no key, round key, H, tree key or pad shows on ``scan_out``, also with
  ``scan_en`` raised together with ``test_mode``::

      searched 7 secrets (2460 runs of 32 bits) in 92226 captured bits, 2058 unknown
      scan_check: PASS: 40 chains shifted, no secret found

- the four-state reset run passes on the RTL and the netlist: no control output is unknown after
  reset.

The top on these views
----------------------

``make place-mee_top`` placed the top on the route-3 slice views, first at ``26e4f6d`` and then
with the node MAC's registered key rows (``2f3b71c``, ``11cf7ce``):

==========================  =========================  =========================
figure                      ``26e4f6d``                ``11cf7ce``
==========================  =========================  =========================
cells at synthesis          118,060                    117,693
spine fill                  94.8%                      96.3%
placed WNS (plain tables)   -124.6 ps                  -108.7 ps
placed TNS                  -44.6 ns                   -51.0 ns
hold                        +21.8 ps                   +23.7 ps
worst path                  ``u_tree.u_mac.key`` to    ``dram_rsp_data`` and
                            ``u_tree.u_mac.term``      ``dram_rsp_meta`` into the
                                                       merge's response queue
==========================  =========================  =========================

The node MAC's products now start from registered key rows and leave the worst paths. The south
link's inputs are written straight into the response queue's entries across the spine, and their
250 ps inside the top is not enough there. The top is not routed (``runs/top-2.rst``).

Sign-off
--------

The sign-off command ran on this layout with every check but DRC (``--only`` without ``drc``,
four cores), beside the landing checks. What had finished when this record was written:

===========  ======  ==========================================================================
check        result  figure or item
===========  ======  ==========================================================================
design       pass    14 of 14
size         pass    2 of 2
structure    pass    6 of 6
placement    pass    4 of 4
grid         pass    7 of 7
crossings    pass    4 of 4
lvs          pass    7 of 7, metal and vias traced to the cells' pins, SRAMs as LEF black boxes
equiv        pass    6 of 6, compared with ``scan_en`` = 0
timing       open    func: setup +18.6 ps at SS, hold +18.5 ps at SS and +5.9 ps at FF (reports
                     written, check not finished); bist and shift still running
===========  ======  ==========================================================================

Our own checks on the command's netlist and SS parasitics:

::

    level         cells      RVT      LVT     SLVT  SLVT %
    mee_slice    140210    70466    47922    21822    15.6
    level      clock        sinks  macros    min ps   mean ps    max ps   skew ps
    mee_slice  clk          14506       6     301.4     319.2     334.1      32.6
    figure mee_slice die 231.822 x 155.250 um, aspect 1.493 (target 1.50)
    figure mee_slice utilization 65.8% (cells 17854 um2, macros 5267 um2, core 35159 um2, target 62%)

Flat timing across the hierarchy needs the routed top and was not run.

Not finished: bench, coverage, mutants, gatesim, power, IR drop, routing, and the timing groups
beyond func. Not run: DRC.
