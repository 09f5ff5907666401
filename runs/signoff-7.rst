signoff-7: the sign-off command's partial runs on top-15
========================================================

The sign-off command was run on the top's layout top-15 (``0cba924``) in five parts, each with its
own output folder, while the layout stood unchanged. None of them is the whole run: DRC, gate-level
simulation, coverage, the RTL check and the record were not run on this layout.

=====================================================  ======  ===========================
checks                                                 jobs    verdict
=====================================================  ======  ===========================
lock, design, bench, mutants                           4       PARTIAL, all four pass
slack, electrical, clocks, corners, parasitics, sdc,   8       FAIL (slack, electrical);
constrained, exceptions                                        clocks, sdc, constrained
                                                               and exceptions not ended
power, ir                                              4       ir open, power passes
lvs                                                    3       pass
size, structure, crossings, placement, macros, grid,   3       size open, antenna not
routing, antenna                                               applicable, the rest pass
=====================================================  ======  ===========================

Timing
------

Setup at SS misses by 199.4 ps in func and bist, on ``dram_rsp_data[307]`` into its port register
(review S9), with 4,701 of 81,447 endpoints short by 277.8 ns in all. The flow's extraction had
read -202.2 ps and -326.4 ns. At TT it is 60.9 ps on the same input (145 endpoints), at FF 1.1 ps
(one endpoint). The DRAM request's outputs miss by 34.6 ps at SS (44 of 1,177), and meet at TT and
FF. Hold misses by 0.4 ps at FF on one scan path, from ``u_merge.dram_data_inverted[214]`` to a
collect slot's scan input, which the flow's extraction read as met. The slices' minimum period is
2.8 ps short at SS, as before, from the slice's slow view.

91 pins are over the 320 ps slew limit at SS (8 at TT, none at FF): the south inputs at their
mouth buffers, worst 484.9 ps at ``rebuffer2820/A`` on ``dram_rsp_data[307]``, the fabric's
inputs at their pins, and slew buffers of the routed ECO.

The clocks, sdc, constrained and exceptions checks of this run had not ended after three hours,
and the run was left unfinished. The bist items that its log leaves to its report read the func
figures in the per-corner reports.

Against top-11's partial run (the last whole timing figures), setup at SS went from -387.8 ps
(5,953 endpoints) to -199.4 ps (4,701), the outputs from -141.2 ps (377) to -34.6 ps (44), and
hold at FF from -20.9 ps (34) to -0.4 ps (1).

IR drop and power
-----------------

The first power and IR run gave the slices no power: the locked limits name the SRAMs' power
alone, and a hardened block otherwise takes its own run's figure, which was not in this build
folder. It read 139.81 mW and a drop of 1.2537% on VDD and 1.0809% on VSS, both within 1.8%, which
is the top's own grid under the top's own cells. ``signoff/mee_top.toml`` now sets each slice to
its own run's 94.90 mW (signoff-6). With that, power reads 519.41 mW and the drop 3.1949% on VDD
and 2.7616% on VSS, both at ``u_slice2``, as on top-12 L3 (3.1999% and 2.766%). The check feeds
each slice's current into one node, as ``signoff/pending`` describes.

Layout
------

Routing (6 of 6, the technology LEF's rules, no open or short), placement, macros, grid, structure
and crossings pass. Size stays open at 116,710 cells without buffers and ties against 90,000 (the
pending row counts 117,065 at synthesis with them). Antenna is not applicable, since the kit has no
antenna rules.

LVS
---

The top's LVS passes for the first time (7 of 7 items, 1,527 s). There is no LVS deck for ASAP7,
so the GDS's metal and vias were traced to the cells' pins, the SRAMs were taken as their LEF pins
and the slices were traced to their pins, not inside.

Function
--------

lock, design, bench (17 of 17) and mutants (26 of 30 and 15 of 20) pass on ``0cba924``. The
bench's figures are in the README.
