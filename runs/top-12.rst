top-12: the top on the RTL of repair-4, port strips, and the top's first IR run
===============================================================================

The RTL of ``5413bde`` carries the mends of ``runs/repair-4.rst``, all in the top. The slice's
netlist came out of synthesis unchanged, so route-6 stands under every run below. The top grew
from 112,243 to 114,559 cells at synthesis, mostly the 582 response flops of tree lines.

Layouts on the committed floorplan
----------------------------------

L0 is the flow of ``5413bde`` on the new netlist. L3 adds the top grid of the IR section below
(``56501e8``), which changes only M8 and M9. Both were built at 8 threads, and L3 is now the top's
layout.

===============================  ====================  ====================  ====================
figure                           top-11                L0                    L3
===============================  ====================  ====================  ====================
top cells at synthesis           112,243               114,559               114,559
top cells after routing          180,393               180,802               165,635
SLVT share after routing         24.8%                 27.4%                 29.4%
placed setup at SS               -215.8 ps             -240.1 ps             -222.7 ps
placed TNS at SS                 -108.1 ns             -159.6 ns             -138.6 ns
global route overflow            1,374 / 2,674         1,204 / 9,452         1,058 / 1,317
router violations, 5_2           0                     0 (13 minutes)        0 (16 minutes)
routed setup at SS               -284.6, -364.7 ps     -384.8, -396.2 ps     -271.6, -382.6 ps
routed TNS at SS                 -563.5 ns             -365.5, -371.3 ns     -246.2, -255.1 ns
routed hold at SS                -42.7, -33.3 ps       -39.8, +1.3 ps        -25.0, +3.3 ps
routed setup at FF               -84.1 ps              -63.1 ps              -86.1 ps
routed hold at FF                -12.1 ps              -16.9 ps              +0.7 ps
===============================  ====================  ====================  ====================

Overflow is after the tree, then after the repair of slew and load on global routes. Where two
routed figures stand, they are before and after the routed ECO. On L0 the ECO added 115 slew and
load buffers and 2,435 hold buffers, on L3 188 and 515, and both stopped on hold that they could
not repair within their margin (RSZ-0064). The worst setup paths are again the south link's data
into their port registers (``dram_rsp_data[21]``, -382.6 ps on L3), then ``rst_n`` into
``dram_rsp_ready`` (-156.2 ps), as in top-11. Hold is now met at both corners.

Port strips (trials, not kept)
------------------------------

A south input crosses a south slice on M7 between its pin and its port register in the spine. The
wire is about 172 um long, 2.4 kOhm and 42 fF, and behind the locked BUFx2 driver it gives 184 ps
and 384 ps of slew at the pin on top-11, against 250 ps for the whole input path. Each repair
pass saw the slew and put a buffer at the far end, so nine buffers in 14 um added 190 ps more. The
port register must also sit within 30 ps of the mean clock arrival, so no clock skew can buy the
difference.

The trials put each port's buffer in a strip of rows between the pins and the slices: 4.32 um
(eight usable rows) at each of the north and south edges over the middle 220 um, with the die
8.64 um taller (583.63 x 536.49 um, 1.088:1). A hard blockage kept global placement out of the
strips, a hook after global placement put each port buffer (BUFx12f for inputs) right above its
pin and fenced the strips with an exclusive region, removed the buffers that timing-driven
placement had put on the crossing, and held the crossing wire through placement and the tree,
because the placement estimate leads it round the slice and gave each crossing up to a
nanosecond (placed WNS -2,044 ps when it was not held).

====  ============================  ==================  ================  =======================
run   RTL, strips                   placed WNS, TNS     overflow          detailed route
====  ============================  ==================  ================  =======================
S     ``a7b3970``, inputs           -373.6 ps, -220 ns  3,473 / 5,464     0 after 5 iterations
L1    ``5413bde``, inputs and       -1,235 ps (repair   843 / 2,421       2,230 after 11, 2,184
      outputs                       estimate)                             M7 shorts, stopped
L2    L1 with the grid of the IR    -1,237 ps (repair   1,266 / 3,226     1,016 after 17, 936 M7
      section below                 estimate)                             shorts, stopped
====  ============================  ==================  ================  =======================

S routed with no violation and its ECO closed too. An input path there is 9 ps at the pin, 32 ps
in the strip buffer and 21 to 118 ps across the slice, so the south inputs' worst setup went from
-364.7 ps to -129.4 ps (the flow's own timing, ``dram_rsp_data[425]``, whose register stands far
along the spine and is clocked 118.6 ps before the mean). Three things stayed:

- Hold at SS went to -54.5 ps, on inputs whose port registers are clocked up to 89.5 ps after the
  mean, with a 55 ps path and the crossing held, so hold repair could not lengthen it.
- The DRAM request's outputs became the worst paths (-406.4 ps at SS), each behind ten to twelve
  buffers that repair put in on the placement estimate.
- The outline is 1.088:1, further from 1.2:1.

L1 and L2 put the output buffers in the strips too, driven straight from their registers, and
freed the crossings at the global route so that its repairs and the ECO could buffer them. Both
global routes were lower than S's, but the detailed router stalled on shorts on M7 and both runs
were stopped. Where the shorts stand was not traced. The strips stay out of the flow until they
route with outputs, and the port registers' clocks are held to the mean.

IR drop at the top
------------------

The sign-off command's power and ir checks ran alone on top-11 (``--only power,ir``):

::

  PASS  power        5 of 5 items passed, 1834 s
  FAIL  ir           0 of 2 items passed, 2646 s
        error drop/VDD: power.sources: ['M9', 43.016, 38.925] lies on no wire of VDD
        fail drop/VSS: 21.353 % (at most 1.8), 149 mV at u_slice0 (169.911, 79.92)
  figures: power_mw=521.22

Each slice counts with the 95.08 mW of its own run. The M9 straps start 0.4 um above the first bump
row, so that row's VDD feed points missed their straps; the bump script now takes such a point to
its strap's end (``cf712c0``).

The VSS drop was traced on the check's own resistor network, solved outside the command, which
gave 149.46 mV at u_slice0 and 115.68 mV at the worst top cell, as the check did. Of the 149.46 mV,
85.1 mV are on M9, 29.6 on the slices' M6 pins, 19.8 on M8 and 11.1 on M7. Two things in the
check's model add to what the grid does:

- The check's network leaves out one segment of every M9 strap above each M8 crossing and under
  each feed point, although the DEF has each strap as one shape, so a bump's current runs up one
  22 um piece of strap. Filling those segments gives 56.6 mV.
- Each slice is one node tied to its 36 VSS pins along one line at its centre, so its whole
  135.8 mA comes in there. Spread over the slice's pins, the drop with whole straps is 29.6 mV
  (4.2%).

So the grid itself is about 2.3 times over its 12.6 mV. Its M8 and M9 straps are 1.6 um wide on a
25 um pitch, and they start a whole bump pitch in from the core, which leaves the outer 33 um of
the south slices without M8 or M9. The grid of L2 and L3 (``56501e8``) takes M8 to 2.0 um on a
6.25 um pitch, the kit's widest, and M9 to 4.0 um on 12.5 um, both starting within a pitch of the
core edge, with M7 and below unchanged. On the same network with the
floorplan's grid rebuilt, this gives 19.3 mV (2.76%) in the check's model and 5.55 mV (0.79%) at
the slice pins and 6.95 mV (0.99%) at the top's cells with each slice's current spread over its
pins and the straps whole. These are estimates of our own, not the sign-off check. In the check's
model the rest lies on M8 (8.2 mV, at its widest) and on the slices' own M6 pins (5.3 mV), so no
legal M8 or M9 brings that model to 12.6 mV.

The sign-off command's power and ir checks then ran on L3 alone:

::

  PASS  power        5 of 5 items passed, 1446 s
  OPEN  ir           0 of 2 items passed, 2750 s
        fail drop/VDD: 3.1999 % (at most 1.8), 22.4 mV at u_slice2 (169.911, 447.546)
        fail drop/VSS: 2.766 % (at most 1.8), 19.4 mV at u_slice2 (169.911, 447.93)
  figures: power_mw=520.82

VSS reads as the estimate of the check's model foretold (19.3 mV), and VDD reads 22.4 mV. Both
stay pending with the analysis above. The drop at the slices' pins with their current spread has
not been measured by the command.

Not run
-------

The sign-off command's slack, electrical and other checks on L3 (the top's sign-off timing
figures in the README are still top-11's), DRC and LVS at the top, VDD's own analysis, and the
strips' M7 shorts.

Timing sign-off on L3
---------------------

The sign-off command then ran on L3 with ``--only slack,electrical,clocks`` (``6808a3c``, 8 jobs).
Slack and electrical read:

::

  OPEN  electrical   10 of 19 items passed, 3967 s
        fail slew/func/SS: 218 pins over; worst load_slew201151/A 0.503 ns (at most 0.32)
        fail slew/func/TT: 22 pins over; worst u_merge.g_assemble[2]...meta[23]$_DFF_P_/D 0.4051 ns
        fail slew/func/FF: 5 pins over
  FAIL  slack        46 of 69 items passed, 3973 s
        fail pending/hold/func/SS: nothing fails under the pending row mee_top:slack:hold/func/SS
        fail output_setup/func/SS: -0.15775 ns, rst_n to dram_rsp_ready; 384 of 1177 endpoints miss
        fail setup/func/SS: -0.36869 ns, dram_rsp_data[21] to u_merge.port_data[21]$_DFF_P_/D;
             3684 of 81251 endpoints miss, by 192.8 ns in all
        fail min_period/func/SS: -0.002802 ns, u_slice0/clk
        fail output_setup/func/TT: -0.082436 ns, u_merge.dram_data_inverted[263]$_DFF_P_/QN to dram_req_data[263]
        fail setup/func/TT: -0.18874 ns, dram_rsp_data[21] to u_merge.port_data[21]$_DFF_P_/D
        fail output_setup/func/FF: -0.047752 ns, u_merge.dram_data_inverted[263]$_DFF_P_/QN to dram_req_data[263]

Hold is met at SS and TT in every mode, so the six pending rows of those items are removed. Setup
at SS reads -368.7 ps on the same south input as the flow's -382.6 ps, with 3,684 ends missing
by 192.8 ns in all (5,953 and 454.8 ns on top-11). The slew misses are the load and slew buffers
that the ECO put on the south inputs' far ends (218 pins at SS, against 142 on top-11). The
other failing items were read only from the log above, and the remaining pending rows of the
slack and electrical checks still give top-11's figures. The clocks check had not ended when this
record was written and is not reported.
