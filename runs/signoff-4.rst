signoff-4: the slice's whole sign-off run on route-6
====================================================

The sign-off command ran every check on the slice of route-6 (``1d80e66``'s slice netlist, which
synthesis still reproduces unchanged), at ``-j 2``, in 3 hours 54 minutes. It started on
``b4ba703`` and read the checkout while the top's RTL and bench changed under it (``3084bfc``
to ``5413bde``); the slice's own RTL did not change. It was made without ``--record``.

::

  PASS  drc          3 of 3 items passed, 13292 s
        note: the deck ran on 77 of the die's 384 windows; --seed draws others
        note: 51830 markers lie in 10 rules that stock blocks break too, and are not judged
  PASS  mutants      2 of 2 items passed, 14035 s
  FAIL  record       17 of 19 items passed, 0 s
        fail power_mw: 95.08, recorded as 98.634 (within 1.97)
        fail wire_length_um: 1.0268e+06, recorded as 1.0055e+06 (within 2.01e+04)
  SIGNOFF FAIL mee_slice (not signed off): 27 passed; failed: record; not applicable: frozen,
  antenna, rebuilt, levels, goals, faults

Every check that judges the design passed: slack (setup +15.0 ps, hold +5.9 ps), electrical,
clocks, DRC, LVS, equivalence, crossings, power (95.08 mW), IR drop (0.22%, 1.55 mV, against
0.6%), coverage, gate-level simulation and mutants (27 of 30 and 18 of 20, the survivors of the
README). The one failure is the record: ``runs/signoff.csv`` holds the figures of signoff-3 on
route-4's layout, and this run's power and wire length differ from them by more than the command
allows. A whole run with ``--record`` writes the new row, and until then the two items are
pending. That run was not made here, because it takes about four hours.
