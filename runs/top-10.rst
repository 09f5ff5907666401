top-10: both levels with the third mem_req line
===============================================

The RTL of ``bf64627`` gives the ``mem_req`` link 12 beats of credit: the slice counts 12 from
reset, and the merge keeps three write line slots a slice (design review row S10). It changes both
levels, so the slice (route-5) and the top (top-10) were laid out again from synthesis, at 8
threads, from the layout inputs of ``3949f3c``, which also runs the top's routed ECO stage
(``runs/eco-1.rst``).

Global route at the top
-----------------------

The top grew from 105,443 to 110,965 cells at synthesis. At three sites of placement padding,
global route ended 37,823 tracks over and stopped (GRT-0116), with 12% of the die asking more than
detailed routing can fill, up to 138% near (226.9, 334.0) um, where the merge's collect and
assemble slots and the steer's request queue sit. Two trials ran side by side:

=================================  ===================  ==========================
trial                              global route         detailed route
=================================  ===================  ==========================
four sites of padding              17,571 tracks over   0 violations, 82 iterations
density 0.64, three sites          11,959 tracks over   about 1,200 after 10, stopped
=================================  ===================  ==========================

Four sites are now the setting (``51d3648``). The build repeats exactly: the placement was made
three times from the same inputs and gave the same DEF, and the two routes gave the same slack.

Results
-------

===============================  ====================  ====================
figure                           route-4 / top-9       route-5 / top-10
===============================  ====================  ====================
slice cells at synthesis         117,989               116,907
slice routed WNS, TNS at SS      +9.5 ps, 0            +2.6 ps, 0
slice hold at SS and FF          +14.2, +3.9 ps        +15.0, -5.6 ps
slice global route overflow      529                   1,113
top cells at synthesis           105,443               110,965
top placed setup at SS           -219.5 ps             -199.6 ps
top routed setup at SS           -394.9 ps             -355.5 ps, -437.0 after ECO
top routed TNS at SS             -548.1 ns             -423.6 ns, -433.7 after ECO
top routed hold at SS            -13.4 ps              -40.5 ps, +0.9 after ECO
top routed setup at FF           -98.4 ps              -92.6 ps, -119.6 after ECO
top routed hold at FF            -25.9 ps              -21.5 ps, +1.5 after ECO
router DRC (both levels)         0                     0, and 0 after ECO
===============================  ====================  ====================

The ECO added 1,009 cells (slew, load and hold buffers) and took up the wires of 623 nets. As on
top-9, its buffers on the south link's inputs lengthen their setup paths (review row S9).

The slice's routed hold at FF misses by 5.6 ps on ``mem_rsp_meta`` inputs into their port
registers. The slice was not given the ECO, because its changed views would lay the top out again.
New placed path at the top: each header queue's read pointer selects the head line's slot through
a 576-bit three-way mux into the merge's DRAM request registers (-136.7 ps at placement).

Partial sign-off of route-5
---------------------------

``slack`` and 19 other checks (size, equiv, rtl, structure, crossings, placement, macros, grid,
routing, power, ir, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions)
ran on route-5. All passed but slack, which fails hold at FF by 0.35 ps on three endpoints
(``mem_rsp_meta[27]`` into ``mrsp_meta_q[27]``) in each mode; setup passes at +17.2 ps. Not run on
route-5: bench, coverage, mutants, gatesim and DRC. No sign-off check has read top-10.
