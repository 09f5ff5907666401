eco-1: the routed ECO stage on top-9
====================================

The top's last misses are now repaired on its routed database by a scripted stage
(``flow/scripts/eco_repair.tcl``), which runs as the stock flow's variant ``eco`` after the final
route. It reads both corners' Liberty, the routed database, the layout constraints with the built
tree and the flow's SPEF for each corner. It takes the fillers out, repairs inside an incremental
global route, legalises only new and changed cells, takes up the wires of every net whose cells or
pins changed, and routes, fills and connects again. A router call that leaves violations has the
wires of their nets taken up and is repeated, up to three times. The stock final report extracts
the result, and its GDS merge adds the slices' GDS.

All runs below started from a copy of top-9, the routed layout of ``60f7626``, at 8 threads, with a
10 ps setup margin, a 5 ps hold margin and a tenth of each slew and load limit kept in hand
(``flow/mee_top/route.mk``). Each repair took seconds, and detailed routing decided what the stage
repairs. The figures in the table come from ``make`` of the top's final targets at ``29d93f6``.
The runs before that commit left out the flow's dont-use list, which the database does not keep,
so they could use barred cells such as ``HB1xp67``.

Setup repair does not route
---------------------------

With setup repair on, the ECO changed too much of the spine to route again in the time that a
whole route of the top takes (26 to 30 minutes):

- With every repair and the router's default hold padding, which also pads ends that just meet the
  margin, the ECO added 19,248 cells (8,431 setup and 10,514 hold buffers) and resized 22,808 cells
  in setup repair and 3,017 in hold repair. The router began at 349,097 violations and stood at
  13,167 after 21 minutes, where top-9's own route had reached 4,146 by its third iteration. It was
  stopped.
- The same repair with the wires of every signal net taken up began at 497,902 violations and stood
  at 31,128 after 17 minutes. It was stopped.
- With hold buffers only where hold misses (397 for 563 ends), the ECO added 9,131 cells. Global
  route ended 34,058 tracks over (13,551 after the top's own repair), with 6% of the die asking more
  than detailed routing can fill, up to 138% near (337.4, 4.6) um at the south link's pins. The
  router stood at 4,808 violations after 37 minutes. It was stopped.

Setup repair alone put in 8,431 buffers and resized 22,808 cells (10,241 of them down), and its own
view of the worst end went from -505.4 to -431.3 ps, still on the south link's port registers. It
is left out at the top (``ECO_REPAIRS = design hold``).

Slew, load and hold
-------------------

Without setup repair the ECO found 259 slew misses and 659 ends under the hold margin. It added 206
slew and 554 hold buffers and resized 141 cells. Of 2,005 changed nets, 603 still had wires to take
up, and global route ended 5 tracks over. The first router call ended after 649 s at two shorts, on M2
and M6 in the spine. With the wires of their four nets taken up, the second call ended clean after
181 s.

The routed reports (``report_routed.tcl``, the flow's extraction) before and after:

=========================================  ===============  ===============
figure                                     top-9            top-9 with ECO
=========================================  ===============  ===============
setup at SS, WNS (ps)                      -394.9           -457.8
TNS at SS (ns)                             -548.1           -557.6
hold at SS (ps)                            -13.4            +4.6
setup at FF, WNS (ps)                      -98.4            -128.6
TNS at FF (ns)                             -2.8             -3.4
hold at FF (ps)                            -25.9            -8.0
pins over the slew limit at SS / FF        133 / 14         69 / 4
unrouted nets                              0                0
router DRC violations                      0                0
cells added by the ECO                     -                760
=========================================  ===============  ===============

``make`` of the ECO, its final report and GDS merge, the final DEF and both routed reports took 16
minutes at 8 threads: 14 for the ECO script, nearly all of it in the two router calls, 26 s for the
final report and 81 s for the GDS merge.

Each of the 20 worst hold misses that the routed reports list is now on the south link's inputs into
``u_merge.port_meta`` and ``u_merge.port_data``, and those inputs also set the worse setup. Their
port nets arrive with over 300 ps of slew, so the slew repair put buffers at the pins, and the hold
repair added more. The path from ``dram_rsp_data[57]`` into ``u_merge.port_data[57]``, which stood
at -365.7 ps in top-9, went to -457.8 ps, with three new buffers ahead of the old ones:

::

     1   36.9  302.3   98.7 1254.6 ^ dram_rsp_data[57] (in)
     1    3.2   38.5  147.8 1402.3 ^ load_slew326197/Y (BUFx2_ASAP7_75t_R)
     1    3.5   11.9   32.8 1435.2 ^ load_slew326198/Y (BUFx12f_ASAP7_75t_R)
     1    3.9   35.2   37.9 1473.1 ^ load_slew326199/Y (BUFx2_ASAP7_75t_R)
     1    2.8   26.8   43.7 1516.8 ^ load_slew324633/Y (BUFx2_ASAP7_75t_R)

These paths miss both setup and hold, because their window is shorter than the spread of the tree
across the spine (review row S9), and no repair at the top closes them. Most of the slew misses
left at SS are these inputs too, whose nets cross a slice where no buffer can stand.

A first clean run without the dont-use list read -505.7 ps of setup at SS and -4.4 ps of hold at
FF, with ``HB1xp67`` delay cells on the same inputs. A trial that marked every net from
``dram_rsp_*`` to its first registers ``set_dont_touch`` did not keep the hold repair off them (452
buffers again, worst end ``u_merge.port_data[306]``) and was stopped in routing.

Not checked
-----------

- The sign-off command was not run on the ECO's layout, so its slack, electrical and DRC figures
  are not known. The flow's extraction read top-9's setup 5 ps and hold at SS 5 ps better than
  sign-off did.
- Equivalence of the ECO's netlist to the RTL, and the scan and reset simulations on it, were not
  run.
- The ECO was not run on the slice, whose routed slack is positive.
- The node cache's write data, the tree's line register and walk state, the write-back queue's
  entries, the merge's data into the slices and ``dram_req_data`` still miss setup as in top-9.
  A setup repair that leaves the south link's paths alone may change few enough cells to route.
