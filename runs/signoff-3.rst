signoff-3: the slice's third whole run, and the top's first DRC
===============================================================

Slice
-----

The slice's whole run was started again with ``--record`` on the route-4 layout (``17648d3``) from a
checkout of ``f6ac559``, on six cores. The top's DRC and LVS below shared the machine with it
for a while, and were stopped when memory ran short. It ran to its end in 5 hours 13 minutes and
wrote the slice's first record to ``runs/signoff.csv``:

============  ==========  ======================================================================
check         result      note
============  ==========  ======================================================================
design        pass        14 of 14
placement     pass        4 of 4
size          pass        2 of 2
structure     pass        6 of 6
grid          pass        7 of 7
crossings     pass        4 of 4
lvs           pass        7 of 7, after 4,024 s
equiv         pass        6 of 6, after 4,827 s
parasitics    pass        3 of 3
electrical    pass        19 of 19
slack         pass        54 of 54
corners       pass        14 of 14
bench         pass        15 of 15
coverage      pass        3 of 3
power         pass        3 of 4: only the pending row ``mee_slice:power`` failed, with nothing
                          left under it
rtl           pass        7 of 7
ir            pass        2 of 3: only the pending row ``mee_slice:ir`` failed, with nothing left
                          under it; 0.26% on VDD and 0.25% on VSS
macros        pass        15 of 15
routing       pass        6 of 6
gatesim       pass        24 of 24
drc           pass        3 of 3, on the 77 of 384 windows that it draws
mutants       pass        2 of 2, with five survivors noted
exceptions    pass        3 of 3
clocks        pass        15 of 15
constrained   pass        26 of 26
sdc           pass        29 of 29
record        fail        0 of 1: only the pending row ``mee_slice:record`` failed, with nothing
                          left under it
============  ==========  ======================================================================

The verdict line::

    SIGNOFF FAIL mee_slice (not signed off): 25 passed; failed: power, ir, record; not applicable:
    frozen, antenna, rebuilt, levels, goals, faults

Every check of the slice passed. The verdict is FAIL only because three pending rows had nothing
left under them, so ``mee_slice:power``, ``mee_slice:ir`` and ``mee_slice:record`` are out of
``signoff/pending``. A whole run on the same layout should now end in SIGNOFF PASS, which has not
been run yet. The record gives 98.6 mW for the slice's workload power, setup +8.9 ps and hold
+3.7 ps, and 117,983 cells at synthesis.

The slice's IR drop is 0.26% on VDD and 0.25% on VSS against its 0.6% share, from the bench's
workload activity on the final netlist.

Top
---

DRC and LVS of the top had not been run. Both were started on the routed layout of ``49d0875``
(the same geometry as ``564dd80``), each as a partial run on three cores beside the slice's run.

- LVS was stopped after 17 minutes, when the three runs and a layout run left the machine less
  than 1 GB of memory. It has no result.
- DRC finished 75 of the 550 windows that it draws from the top's die in 100 minutes, so the whole
  check would take about 12 hours at that pace. It was stopped. In those 75 windows it found, beside
  the rules that stock blocks break, markers of six other rules, all in the spine: M4.W.5 (248),
  GCUT.AUX.1 (179), M5.W.5 (52), V1.M2.EN.2 (28), M2.A.1 (9) and M3.A.1 (8). The slice's DRC, with
  the same cells and router, has none. Their cause was not found in this run. They stand in
  ``signoff/pending`` as ``mee_top:drc``.

A partial run of electrical, slack and clocks then read top-7's layout (``a70ebb4``):

============  ==========  ======================================================================
check         result      note
============  ==========  ======================================================================
electrical    open        10 of 19: 179 pins over the 320 ps slew limit at SS (worst 470.9 ps,
                          slew buffers on the merge's collect slots), 11 at TT, 2 at FF; no port
                          is left without its buffer
slack         open        42 of 63: func setup -344.9 ps at SS (3,200 of 70,608 endpoints), hold
                          -32.3 ps at SS and -28.0 ps at FF, all on the south link's inputs;
                          output setup -97.3 ps at SS on ``dram_req_data``
clocks        not ended   stopped in its clock audits, to leave the machine to the early check
============  ==========  ======================================================================

Not run
-------

The top's whole sign-off, its LVS, power and IR drop, and its bench, coverage and mutants under
the sign-off command on the routed layout.
