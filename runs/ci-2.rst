ci-2: the landing check with the slice routed
==============================================

``.ci/run`` ran from a clean clone of ``6ecdb7a`` with an empty home folder and took 84 minutes:
the slice from synthesis to GDS and views, the top to placement with one round of repair, the
stage checks, the floorplan check, the early constraint check of both levels, equivalence of both
synthesized netlists, and the bench and mutants of both levels beside them. The layout part ended
after 72 minutes, the mutants after 84.

==============================  ======================================================
check                           result
==============================  ======================================================
placed slack, both levels       listed misses only
floorplan and scan targets      pass; the top's spine fill (95.8%) is listed
routed slack, DRC, open nets    slice -40.1 ps listed; 0 violations, 0 unrouted nets
early check, mee_slice          pass (sdc, constrained, exceptions, placement)
early check, mee_top            pass, after the constraint fixes of ``03bb4d2`` and ``42d6efc``
equivalence                     both netlists EQUIVALENT
bench                           17 of 17 runs at the top, 15 of 15 for the slice
mutants, mee_slice              26 of 30 (86.7%), control 17 of 20 (85%): meets the bars
mutants, mee_top                23 of 30 (76.7%), control 13 of 20 (65%): listed
==============================  ======================================================

The run failed only on two rows of the pending list that no longer failed: the slice's mutant
row and the top's early constraint rows, which an earlier early run on the fixed constraints had
also shown passing. Both were taken out. The placed figures read under the router's sign-off
aim in this run (slice -142.8 ps, top -357.6 ps); from ``323e7eb`` they read on the plain tables
(-68.2 and -153.2 ps), as the pending list gives them, and the stage checks were run again on this
run's layouts with that script and passed.

The top's early check needed budgets for ports in modes where the locked limits give none. With
delays only, the sdc check refused delays that no budget names; with false paths, the exceptions
check found paths that they did not match. The top's own configuration now gives the scan inputs
their budget in func and bist and the links theirs in shift.
