route-1: the slice's first route and first sign-off run
========================================================

The slice was taken from placement through the clock tree, global and detailed routing, fill and
GDS with the flow of ``2d2c617``, then the sign-off command ran on it. The run decided the slice's
core size, the global-route reserve and the repair settings of route-2.

Congestion
----------

The trial global route of ci-1 overflowed by 1,840 tracks where the request data pins sat above
the east line-buffer macro, over which only M5 is free. With the pin field moved between the two
line buffers, the same core overflowed by 5,801 tracks, now spread over the north half on the
horizontal layers (M4 at 76% of its tracks, M5 at 40%). The core was then at 71% after the tree,
against the plan's 62%.

=====================================  ========  =========================  ==========
core                                   util.     global-route reserve       overflow
=====================================  ========  =========================  ==========
214.38 x 143.10 um, pins over macros   71%       25% on all layers          1,840
214.38 x 143.10 um                     71%       25%                        5,801
229.66 x 153.09 um                     62%       25%                        3,896
229.66 x 153.09 um                     62%       M2 25%, M3 15%, M4/M5 10%  568
=====================================  ========  =========================  ==========

Detailed routing of the last one ended with no violation in 4 minutes, and the GDS merged. The
slice die is now 231.82 x 155.25 um, which makes the top 479.95 x 406.89 um (1.180:1).

Sign-off
--------

The whole sign-off ran for 2 hours 20 minutes and was stopped in its DRC, which had finished 12
of its 77 windows (about half an hour each on one thread). What it judged:

===========  ======  ===================================================================
check        result  figure or item
===========  ======  ===================================================================
lock         pass
design       pass    14 of 14
size         pass
structure    fail    unread input ``cfg_enable`` (dropped from the slice in ``f3aa775``)
placement    pass
grid         pass    7 of 7
lvs          pass    metal and vias traced to the cells' pins, SRAMs as LEF black boxes
equiv        pass    compared with ``scan_en`` = 0
timing       fail    func SS setup -92.7 ps, hold +12.8; FF hold +2.2; shift hold -45.7
drc          open    stopped after 12 windows; most markers are V4.M5.AUX.2, V2.M3.AUX.2,
                     M4.S.5 and V5.M6.AUX.2, not yet compared with a stock block's
===========  ======  ===================================================================

The shift-mode hold misses are the two paths from ``scan_in`` ports straight into a first
scan flop, which the layout never repaired because the functional constraints cut every path
from ``scan_in``. Setup misses sit in the line MAC and the bitmap cache's compare. Our own
placement-parasitic report read -105.8 ps at the same layout, so the estimate was 13 ps
pessimistic.

Fixes in route-2
----------------

- The router aims placement at sign-off's timing and pays area for period
  (``tools/pnr_settings.tcl``). Placed slack on plain tables went from -70 ps to +14 ps.
- From the clock tree on the aim is off: with it on, hold repair asked for 20,000 buffers where
  sign-off saw two short paths, and setup repair on global routes ended 390 ps worse than it began.
- The scan inputs keep their hold check in the functional constraints, and ``scan_en`` is timed
  within a shift cycle in the layout, where it had been the worst path after the tree.
- Placement density 0.60 in place of 0.68, near the mean fill of the free rows.

Not run: mutants, coverage, power, IR drop and most of DRC.
