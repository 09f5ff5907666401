signoff-6: the slice signed off on route-6
==========================================

The sign-off command ran every check on the slice of route-6 at ``-j 4``, in 2 hours 12 minutes,
on a checkout of ``6808a3c`` (the record of signoff-5) that did not change during the run.

::

  PASS  slack        54 of 54 items passed, 4171 s
  PASS  power        3 of 3 items passed, 4264 s
  PASS  ir           2 of 2 items passed, 4767 s
  PASS  drc          3 of 3 items passed, 7060 s
  PASS  mutants      2 of 2 items passed, 7614 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS mee_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every check passed, with the figures that signoff-5 recorded: setup +15.0 ps and hold +5.9 ps
over every mode and corner, power 94.90 mW, IR drop within the slice's 0.6%, DRC on the 77
windows that the deck draws, LVS, equivalence, crossings, coverage, gate-level simulation and
mutants (27 of 30 and 18 of 20). This is the slice's sign-off. The top's levels check needs it on
the top's own run, which has not been made.
