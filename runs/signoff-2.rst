signoff-2: the slice's second whole sign-off run
================================================

The slice's whole run was started again with ``--record`` on the route-4 layout (``17648d3``) and
the bench of ``69179a6``, which holds assertions off until the power-on reset and gives every tool
six times its time-out. It ran on seven cores beside the top's layout runs.

After 3 hours 32 minutes the kernel ended it for want of memory: its own process held 11.7 GB, and
a partial sign-off of the top (9 GB) and a routing of the top (6 GB) ran beside it. A killed run
writes no report.json and no row of ``runs/signoff.csv``, so the figures below are the verdict
lines that the run printed as each check ended.

============  ==========  ======================================================================
check         result      note
============  ==========  ======================================================================
design        pass        14 of 14
placement     pass        4 of 4
size          pass        2 of 2
structure     pass        6 of 6
grid          pass        7 of 7
crossings     pass        4 of 4
equiv         pass        6 of 6, after 6,477 s
lvs           pass        7 of 7, the kit's SRAMs as black boxes
rtl           pass        7 of 7, after 10,074 s
corners       pass        14 of 14
bench         pass        15 of 15
coverage      fail        3 of 4: every coverage item passed, and only the pending row
                          ``mee_slice:coverage`` failed, because nothing failed under it
============  ==========  ======================================================================

The coverage compile, which timed out in signoff-1, finished within the longer time-out, so its
pending row was taken out. Eight points in constant functions, or in code that constants switch
off, are not counted.

Not reached before the run was killed: gatesim, power, ir, mutants, drc, routing, macros,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals and record. The slice's
pending rows for gate-level simulation, power, IR drop and the record stay.

Gate-level simulation, power and IR drop were then run alone (``--only``, eight cores, from the
same checkout). Gate-level simulation passed: all 24 runs of the bench on the synthesized and the
final netlist, from three random starts and from all ones, ended with ``BENCH PASS`` (24 of 25
items, the last being the stale pending row ``mee_slice:gatesim``, which was taken out). Each
netlist took 5 to 6 minutes to build in Verilator.

From now on, a whole run has the machine to itself, and partial runs of another level wait for it.
