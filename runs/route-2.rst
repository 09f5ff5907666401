route-2: the slice to GDS with the committed flow
=================================================

``make final-mee_slice views-mee_slice`` ran from the layout inputs of ``f3aa775`` (the flow of
route-1 with the fixes listed there, and the slice without ``cfg_enable``), on eight threads. The
whole chain from synthesis to the three timing views took 20.5 minutes. The landing check rebuilds
the same layout and reads the same placed slack.

Results
-------

=========================  ==============================  ==============================
figure                     route-1 (``2d2c617``)           route-2
=========================  ==============================  ==============================
utilization, final         62%                             64% (22,408 um2)
standard cells, final      about 127,600                   130,480
SLVT share                 8.1%                            25.8%
clock tree (SS)            insertion 226-234 ps, skew 8    insertion 233-237 ps, skew 4.7
global route overflow      568 tracks                      590 tracks
router DRC, unrouted       0, 0                            0, 0
setup WNS (SS, extracted)  -105.8 ps, TNS -78.0 ns          -40.1 ps, TNS -7.5 ns
hold WNS (SS / FF)         +13.1 / +2.2 (sign-off)         +15.8 / +5.9 ps
=========================  ==============================  ==============================

Slack is from ``flow/scripts/report_routed.tcl`` on the router's extracted parasitics. Sign-off
read 13 ps better than this report at route-1.

The worst paths all start at the bitmap cache's address register and end in the slice control's
request to the top::

    u_bitmap.c_addr[10]/CLK -> u_ctrl.bc_req_addr[*]/D    -40.1 ps
    tag compare, way select, 33 levels in all

This path was already the worst at placement in ci-1 (+1.7 ps there) and has no margin under
routed wires. The fix is in the RTL: register the tag compare before the request is formed, which
costs the bitmap miss one cycle and no known-zero read. It is listed in ``signoff/pending``.

The placed slack of this layout reads -68.2 ps on the plain tables and -142.8 ps under the
router's sign-off aim, which the flow uses up to placement. The aim is pessimistic here, by about
100 ps at route-1's placement.

Sign-off
--------

The sign-off command ran on this layout with every check but DRC and mutants (DRC needs many hours,
see route-1; mutants run in the landing check). What had finished when this record was written:

===========  ======  ==========================================================================
check        result  figure or item
===========  ======  ==========================================================================
design       pass    14 of 14
size         pass
structure    pass    6 of 6, with ``cfg_enable`` gone
placement    pass
grid         pass    7 of 7
equiv        pass    compared with ``scan_en`` = 0
lvs          pass    metal and vias traced to the cells' pins, SRAMs as LEF black boxes
crossings    pass    4 of 4
timing       fail    func and bist SS setup -35.8 ps; hold +15.4 ps (SS), +5.7 ps (FF); shift hold
                     +15.4 ps, where route-1 missed by 45.7 ps on the scan inputs
===========  ======  ==========================================================================

Sign-off read 4 ps better than our own report on the same layout.

Not run: DRC (see route-1), mutants (in the landing check).
