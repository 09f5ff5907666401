signoff-1: the slice's whole sign-off
=====================================

We ran the sign-off command on the slice with every check, in every mode (``func``, ``shift``,
``bist``), on the route-4 layout (layout inputs of ``17648d3``) and the RTL and bench of
``f11ab90``, at 9 cores beside the top's floorplan runs. It took 3 hours 37 minutes, and ended in SIGNOFF FAIL:
23 checks passed, five failed and six had nothing to judge.

Results
-------

===========  ========  =============================================================
check        result    figure or cause
===========  ========  =============================================================
design       pass      14 of 14
size         pass      2 of 2
equiv        pass      6 of 6 (scan_en held at 0)
crossings    pass      4 of 4
lvs          pass      7 of 7, the kit's SRAMs as black boxes
drc          pass      77 of 384 windows, no marker outside the stock rules
routing      pass      6 of 6
slack        pass      54 of 54; setup +8.9 ps at SS, hold +3.7 ps at FF
electrical   pass      19 of 19
clocks       pass      15 of 15
sdc          pass      29 of 29, constrained 26 of 26, exceptions 3 of 3
bench        pass      15 of 15; workload 500, known-zero 10, DRAM return 15, reads 500
mutants      pass      27 of 30, 18 of 20 in control
gatesim      fail      0 of 24: an RTL assertion before reset (below)
power        error     the bench's compile for activity timed out
ir           error     waits for power
coverage     error     1 of 2, one compile timed out
record       error     ``runs/signoff.csv`` has no row: a whole run with ``--record``
===========  ========  =============================================================

Also passing: lock, placement, grid, structure, macros, parasitics, rtl and corners. Not
applicable: rebuilt, frozen, antenna, levels, goals and faults.

DRC ran for the first time to its end. The deck checked 77 of the die's 384 windows of 10 um, and
found no marker outside the eight rules that stock blocks break as well (50,261 markers there,
not judged).

Gate-level simulation
---------------------

Every gate-level run failed in its first clock cycle, from all three random starts and from all
ones::

    [0] %Error: mee_queue.sv:81: Assertion failed in mee_tb.dut.u_bitmap_mux.g_slice[0].u_queue

The slice's netlist runs inside the top's RTL, whose assertions are guarded by the synchronized
reset. From a random power-up state that reset, and the reset pipelines behind it, can read high
until the first clock edge, and an assertion then samples garbage. The RTL bench shows the same
with Verilator's random start (``+verilator+rand+reset+2``), in the merge's assembly slots and the
slice controller. The bench now switches assertions off at time 0 and on again when the power-on
reset is released (``a4d00a1``), and every run passes from random starts.

Time-outs
---------

Power, IR drop and one coverage item stopped with::

    error run: make had not finished after 60 minutes (patience = 3 triples every time-out)

Each compiles the bench in Verilator, a single compiler process of about 40 minutes on a quiet
machine, and these ran beside two top placements. The configurations now set ``patience = 6``.

Not run
-------

The top's sign-off did not run, because the top is not routed (``runs/top-4.rst``).
