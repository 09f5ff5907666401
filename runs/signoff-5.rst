signoff-5: the slice's whole sign-off on route-6, recorded
==========================================================

The sign-off command ran every check on the slice of route-6 with ``--record``, at ``-j 4``, in
2 hours 5 minutes, on a checkout of ``6f6ebad`` that did not change during the run. The layout and
netlist are those of signoff-4.

::

  PASS  slack        54 of 54 items passed, 4202 s
  PASS  ir           2 of 2 items passed, 4399 s
  PASS  drc          3 of 3 items passed, 6209 s
  PASS  mutants      2 of 2 items passed, 6728 s
  FAIL  record       0 of 2 items passed, 0 s
        fail pending/power_mw: nothing fails under the pending row mee_slice:record:power_mw: remove the row
        fail pending/wire_length_um: nothing fails under the pending row mee_slice:record:wire_length_um: remove the row
        note: 18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL mee_slice (not signed off): 27 passed; failed: record; not applicable: frozen,
  antenna, rebuilt, levels, goals, faults

Every check that judges the design passed again, with the figures of signoff-4 but power, which
reads 94.90 mW (95.08 in signoff-4). The run wrote its figures to ``runs/signoff.csv``, which now
holds route-6's layout, and the two pending rows of the stale record failed only because nothing
failed under them. Both rows are removed with this record.

=====================  ===============  ===============
figure                 signoff-3 row    signoff-5 row
=====================  ===============  ===============
power                  98.634 mW        94.895 mW
wire length            1,005,530 um     1,026,810 um
setup slack            +8.9 ps          +15.0 ps
hold slack             +3.7 ps          +5.9 ps
cells at synthesis     117,983          116,901
=====================  ===============  ===============

A whole run on this commit, which ends SIGNOFF PASS if nothing else moves, was not part of this
record.
