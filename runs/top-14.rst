top-14: south pins in register order, port buffers at the south mouth
======================================================================

The south link crosses a south slice on M7, where the top has no rows. On top-12 L3 its inputs
missed setup by 382.6 ps and its outputs by 142.3 ps (review S9). The L3 paths showed three
causes:

- The pins stood in name order along the edge, while each register's place followed its logic, so
  an output's register stood up to 230 um east or west of its pin.
- The placement estimate leads a crossing round the slice (EST-0332) and gave it about a
  nanosecond, so repair strung up to nine buffers along the mouth on each such net.
- The response's port registers were clocked through their own clock gate, 87 ps ahead of the
  mean arrival that the input budget counts from.

All runs below are on ``e83ea19``'s RTL, in which the port register holds by its data enable on
the ungated clock, and were built at 8 threads. Each deals the south pins to their row's slots in
the order of their registers' x after global placement (``mee_top_pin_order.tcl``), which took the
pin-to-register distances from 76,558 um to 7,448 um in all.

==========================================  ============  ============  ============  ============
figure (SS, the flow's extraction)          L3            T2            T3            T4 (kept)
==========================================  ============  ============  ============  ============
port buffers                                in the spine  strip, 4.32   mouth rows    mouth rows
output registers in the mouth region        no            no            yes           no
global route overflow after the tree        1,058         260           530           1,009
global route overflow after its repair      1,317         1,858         5,922         3,031
detailed route                              0             stopped       0             0
setup WNS routed                            -382.6 ps     -             -348.8 ps     -269.4 ps
setup TNS routed                            -255.1 ns     -             -702.5 ns     -353.7 ns
worst input into a port register            -382.6 ps     -             -220.1 ps     -269.4 ps
worst DRAM request output                   -142.3 ps     -             -14.0 ps      -79.9 ps
node cache write data                       -204 ps       -             -323.2 ps     -196.5 ps
FF setup / hold routed                      -86.1 / +0.7  -             -8.2 / -10.6  -14.9 / -0.9
==========================================  ============  ============  ============  ============

T2 put every DRAM port's buffer into a strip of rows between its pin and the south slices, with
the die 4.32 um taller. The global route was light, but the detailed router stood at 6,305
violations after seven passes, 6,245 of them shorts on M7 over the south slices between
x = 240 and 360 um, and it was stopped. A crossing needs its horizontal step either in the spine or
in the strip, and over the slice M7 alone is open, so a net that leaves the strip on the wrong
track cannot step aside. top-12 L1 had stalled the same way.

T3 put the port buffers into the first 4.32 um of the south mouth, held FIRM above their pins with
the crossing wire held until the global route, and held the output registers in the mouth beside
the input ones. The outputs came within 14 ps, but paths away from the mouth grew (the node
cache's write data to -323.2 ps) and the top's TNS reached -702.5 ns. The cause was not traced.

T4 is T3 without the output registers in the mouth, and is the top's layout from ``c121643`` on.
Its two remaining south misses:

::

  dram_rsp_data[237] (in)       137.4 ps  49.9 fF  404.7 ps slew
  rebuffer2681 (BUFx4f, mouth)  171.1 ps
  _165757_ (AO32x1, enable)      34.8 ps
  u_merge.port_data[237] clock  723.2 ps against a mean of 849.0 ps    slack -269.4 ps

  u_merge.dram_data_inverted[*] to dram_req_data[*]: 194 of 616 miss, worst -79.9 ps

The partner's modelled BUFx2 drives about 50 fF of crossing and leaves 405 ps of slew at the mouth,
over the 320 ps limit. The port registers' clock comes 126 ps ahead of the mean on the derated
views, about 47 ps of it in the tree and the rest the 5% derates on the port register's side, which
the virtual reference does not share. ``rst_n`` to ``dram_rsp_ready`` now has +281.3 ps, held to
one period at the pin (``b334158``); the ready pin's own register path misses by 125.8 ps.

At FF, hold misses by 0.9 ps on one input into its port register, whose clock comes 79 ps after the
mean there. The tree's latency spread 433.5 to 760.4 ps (L3: 306.9 to 612.0 ps).

Not run on T4 in this round: DRC, LVS, IR drop and the whole sign-off. The sign-off command's
slack, electrical and clocks checks are in ``signoff/pending`` with their figures.
