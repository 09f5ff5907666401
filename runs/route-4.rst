route-4: a buffer at every port of the slice
============================================

Sign-off on route-3
-------------------

The rest of route-3's sign-off (every check that the first run had not finished, DRC aside) ran on
the route-3 slice (layout inputs of ``dd06678``):

===========  ======  ===================================================================
check        result  figure or finding
===========  ======  ===================================================================
rtl          pass    final netlist equal to the RTL (64 of 44,868 points by simulation)
bench        pass    15 of 15 items on the RTL
coverage     pass    lines and branches over 90%
slack        pass    54 of 54 items: setup and hold in func, shift and bist at both corners
corners      pass
parasitics   pass
power        pass
ir           pass    worst drop 0.22% on VDD and 0.21% on VSS, against 0.6%
macros       pass
electrical   fail    two ports meet logic with no buffer: mem_rsp_data[237], scan_out[0]
===========  ======  ===================================================================

We stopped it before gatesim, clocks and routing had finished, once route-4 had replaced the
layout. The top's own coverage run on the RTL of ``e2470e5`` passed at 98.9% of lines and 97.0%
of branches.

The two bare ports had different causes:

- The stock flow buffers the ports at global placement, before our hook stitches the scan chains.
  Stitching then tied each ``scan_out`` straight to its chain's last flop, and only chain 0's end
  was close enough to its pin that no repair buffer came between.
- Timing repair removed the input buffer of ``mem_rsp_data[237]``.

Fix
---

Each scan output now reaches its port through a buffer of its own, placed at the pin, at both
levels, and timing repair keeps every buffer (``SKIP_BUFFER_REMOVAL``). The route.mk of each level
now also counts in its layout stamp, since its settings reach the placement's repair (``17648d3``).

Route-4
-------

The slice RTL is unchanged. Built from ``17648d3`` with 8 threads:

===============================  ===================  ===================
figure                           route-3              route-4
===============================  ===================  ===================
cells after routing              140,216              141,919
utilization                      65.8%                65.9%
SLVT share                       15.6%                15.8%
WNS, TNS at SS (routed)          +18.0 ps, 0          +9.5 ps, 0
hold at SS and FF                +18.6 ps, +6.0 ps    +14.2 ps, +3.9 ps
global route overflow            393                  529
router DRC, unrouted nets        0, 0                 0, 0
===============================  ===================  ===================

Setup lost 8.5 ps, because the buffers that repair used to remove now stay on their paths. The
build repeats exactly: the route-3 slice built again from its own inputs at 8 threads gave the same
DEF and LEF, byte for byte.

Sign-off on route-4
-------------------

Every check but DRC and mutants (which the landing check measures) ran on route-4 from a clean
build of ``17648d3`` with the RTL and bench of ``c627f6c``. At the time of writing:

===========  ======  ===================================================================
check        result  figure
===========  ======  ===================================================================
design       pass
size         pass
structure    pass
placement    pass
grid         pass
lvs          pass
equiv        pass
crossings    pass
parasitics   pass
electrical   pass    19 of 19 items; every port has its buffer
slack        pass    func and bist: setup +8.9 ps at SS, hold +13.9 ps at SS, +3.7 ps at FF;
                     shift: setup +3.46 ns, hold as func
corners      pass
coverage     pass
===========  ======  ===================================================================

Our clock-tree check on the sign-off parasitics at SS gives insertion of 313.5 to 362.2 ps at
14,506 sinks, six SRAMs included, and 48.7 ps of skew.

rtl, bench, gatesim, macros, routing, power, IR drop and the clock and constraint checks had not
finished when this was written.
