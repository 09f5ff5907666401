top-5: the top routed to GDS
============================

top-4 stopped before detailed routing because the repairs after the clock tree and after global
routing added 22,500 hold buffers, which took the overflow from 2,908 tracks at placement to 95,401.
These runs read where the hold misses come from and route the top to GDS.

Where the hold misses come from
-------------------------------

We built the tree again on top-4's placed database (``5447662``) and timed it, with the tree's
parasitics and before any repair, at the fast corner. 10,750 endpoints missed hold:

=====================================  =========  ==================
endpoints                              count      slack (ps)
=====================================  =========  ==================
scan inputs (``SI``)                   7,293      median -5.5
fabric request inputs                  1,669      median -78.1
DRAM response inputs                   585        median -82.7
other data inputs and macro pins       1,203      median -13.2
=====================================  =========  ==================

- The tree itself is balanced. At the fast corner the late arrival at the top's registers lies
  between 419 and 434 ps for 90% of them, behind clock gates or not. The tree is that deep because
  it waits for the slices' own 330 ps of insertion delay.
- A scan input misses by a few picoseconds even between neighbours on one leaf: the launching
  flop's clock-to-output (22 ps) is about the scan input's hold time (13 ps) plus the 8 ps of
  uncertainty. Between leaves, the 5% derate on the branches that two flops do not share adds
  20 to 35 ps.
- A port's input delay counts from the clock at the reference register, with no credit for the
  tree that it shares with the port register. On a 430 ps tree the derates alone are 43 ps, and
  with the port register's hold time (25 ps at a slow input slew) a south input needs about 80 ps
  of delay at the fast corner.

On that tree, hold repair alone inserted 6,200 buffers at a 10 ps margin and 4,184 at 3 ps. In the
flow, setup repair runs first and moves 48,000 cells to faster threshold voltages, which doubles
the count (12,660 in top-4).

Changes
-------

Run a (``58e3936``):

- The 587 ``u_merge.port_*`` registers are held in the south mouth by a region (probe M of
  top-4).
- The hold margin at the top is 4 ps instead of 10.
- Only the tree's root nets get the wider routing rule.
- Timing is not repaired on global routes.

Run b (``49d0875``) repairs slew and load on the global routes again
(``mee_top_groute_repair.tcl``). The router's first try at it buffered every net into or over the
slices against noise from their neighbours, 23,097 buffers in 20,049 nets, and the overflow rose
from 3,760 to 13,546 tracks, so that run was stopped in detailed routing. With those cures turned
off (``tools/pnr_route_settings.tcl``) the repair inserted 2,089 buffers.

Results
-------

=========================================  ===============  ==================  ==================
step                                       top-4            a (``58e3936``)     b (``49d0875``)
=========================================  ===============  ==================  ==================
placed WNS, plain tables (ps)              -129.2           -119.7              -119.7
hold buffers after the tree, first pass    12,660           10,662              10,662
setup after the tree's repair (ps)         -208.8           -223.2              -223.2
global route after the tree (tracks over)  21,849           3,760               3,760
repair on global routes                    9,837 hold       none                2,089 for slew
global route before detailed routing       95,401           3,760               3,739
detailed route                             not run          clean, 12.5 min     clean, 26.6 min
routed WNS, SS (ps)                        -                -246.2              -393.0
routed TNS, SS (ns)                        -                -204.1              -284.7
routed hold, SS and FF (ps)                -                -39.8, -35.7        -39.0, -37.4
slew misses, SS                            -                649                 150
=========================================  ===============  ==================  ==================

Figures after routing are from the flow's extraction, in functional mode. The detailed router
cleared the global route's overflow in both runs, and the flow wrote the merged GDS with the
slices' GDS in it. Run b is pictured in ``runs/mee_top_routed.png``.

The worst setup and hold paths after routing are the same in both runs: the south link's data and
metadata into their port registers. In run b the worst (``dram_rsp_data[14]``) is clocked at the
reference register 746.6 ps after the clock pin, late, and at its port register 623.1 ps, early.
The port's driving cell and the first buffer take 256 ps on the 42 fF of wire across the slice,
and eight more buffers from the repairs for slew and hold take 215 ps. The window between setup and hold is too short
(review row S9). The path crosses a south slice on M7, where no repeater can stand, and the hold
buffers that the fast corner asks for cost twice their delay at the slow one. Widening the window
needs a shorter clock tree at the top, or the south inputs registered before they cross the slice.

The remaining slew misses (worst 433 ps against 320 ps) are on the merge's collect slots for slice
0 and on port nets that the repair could not buffer over the slices.

Sign-off's structure check, run on run b's layout, found ``scan_out[0]`` driven twice in the
netlist written from the layout: the synthesized netlist shared that port's constant with a register
input, and when the port moved to its chain the constant net kept the port's name. The top's scan
script now renames such nets (``564dd80``). Routed again with it, the top gave run b's figures to the
last digit.

Scan and reset on the routed netlists
-------------------------------------

``make scan-mee_slice scan-mee_top xstate-mee_top`` on the routed databases of the slice (route-4)
and of the top (``564dd80``):

- all 40 chains shift a pattern through, 8 in each slice of 1,812 or 1,813 flops and 8 at the top
  (six of 5,380 or 5,381 flops on ``clk``, 139 on ``ring_clk``, 94 on ``tck``);
- after a key load, none of the 7 loaded secrets (hash key, tree key, two table keys and their
  first round keys) appears on a scan output, also with ``scan_en`` raised together with
  ``test_mode``;
- no control output is unknown after reset, on the RTL and on the routed netlists.

A repair of routed timing (three rounds) was tried on run a's database. Its first round inserted
3,041 repeaters and 508 hold buffers, the router left 628 violations, around which 16,871 cells
were put back, and the round ended at -234.8 ps setup and -44.3 ps hold on its own extraction. A
later round was still routing, with 1,518 violations left, when we stopped it after 20 minutes.

Sign-off checks on the routed top
---------------------------------

A partial sign-off run (``--only``, without DRC, LVS, the benches, power and IR drop) read run b's
layout (``49d0875``):

============  ==========  ======================================================================
check         result      note
============  ==========  ======================================================================
size          open        101,440 cells against at most 90,000, on the pending list
placement     pass        4 of 4
grid          pass        7 of 7
macros        pass        15 of 15
parasitics    pass        3 of 3
corners       pass        14 of 14
structure     fail        5 of 6: ``scan_out[0]`` driven twice; passes 6 of 6 on ``564dd80``
crossings     fail        3 of 6: no crossing was listed for the top; with the entries of
                          ``08fb194`` the check passes 12 of 12 on the same layout
electrical    fail        9 of 19: 169 pins over the 320 ps slew limit at SS (worst 493.7 ps),
                          and 71 south input ports with no buffer before their port register
slack         fail        44 of 63: func setup -388.5 ps at SS (3,741 of 70,608 endpoints),
                          hold -56.8 ps at SS and -38.0 ps at FF, all on the south link's
                          inputs; output setup -68.1 ps at SS on ``dram_req_data``
============  ==========  ======================================================================

The early check (sdc, constrained, exceptions, placement) passes on the placement of ``564dd80``.

Own checks
----------

``make check-flat`` read the top's netlist and parasitics from that partial run and the slice's
from signoff-2, each slice copy with ``read_spef -path``, one session a mode and corner:

=========  ===============  ===============  ===============
mode       setup, SS (ps)   hold, SS (ps)    hold, FF (ps)
=========  ===============  ===============  ===============
func       -1,098.1         -66.8            -47.0
shift      +123.2           -66.8            -47.0
bist       -1,098.1         -66.8            -47.0
=========  ===============  ===============  ===============

The hold misses are the south link's, 10 ps worse than the top alone reads them. The setup miss
in func and bist is one that the top alone does not see: ``scan_in`` into the slices' first scan
flops, through 13 buffers across the spine (2,380 ps of arrival against 1,282 ps required). Those
flops take the slices' gated scan enable, a register, so the case analysis on ``scan_en`` does not
reach their scan muxes in flat timing. The top alone, timed through the slice's view, does not
report the path. All eight misses are pending rows.

``make check-slvt check-outline`` on the routed layouts: SLVT 23.3% of the top's 150,379 cells
(15.8% in the slice, limit 32%), the top's die 549.072 x 493.290 um (1.113:1), both channels
11.964 um. ``make check-clock`` failed on the top's netlist of ``49d0875``, on the doubly driven
``scan_out[0]`` that ``564dd80`` mends. On the netlist and parasitics of ``564dd80`` (a sign-off run
of structure and parasitics alone) it gives, at SS in functional mode:

=========  =========  ========  =========  =========  =========  =========
level      clock      sinks     min (ps)   mean (ps)  max (ps)   skew (ps)
=========  =========  ========  =========  =========  =========  =========
mee_slice  clk        14,506    313.5      335.7      362.2      48.7
mee_top    clk        32,312    348.4      690.3      727.1      378.6
mee_top    ring_clk   145       108.1      108.8      109.6      1.5
mee_top    tck        100       138.7      139.5      140.2      1.4
=========  =========  ========  =========  =========  =========  =========

The top's clk sinks include the four slices' clock pins, which the tree reaches about 330 ps
before the top's registers so that the slices' own registers line up with them. That is most of
the 378.6 ps of skew in the table.

Not run
-------

A repair of hold on the routed layout, the top's whole sign-off, its power and IR drop, and flat
timing were not run on this layout.
