repair-5: reads whose leaves are in DRAM reach 345 over the read
================================================================

The read-back of repair-4 reached 498 lines per 1,000 cycles once running but only 334 to 343 over
the whole 1,024-line read, against the 345 that the README gives. The fill engine alone changed
(``30231f1``, ``b8038f6``, ``12902df``), and the slice is unchanged.

The read's end is set by the last slice to start. Slice 3 gets its first version 384 cycles after
slice 0 and then has 2,048 cycles of AES work, so with no stall after the first miss the read
takes about 2,962 cycles, and 345 allows 2,968. The whole figure is therefore decided by the first
few hundred cycles.

Causes traced on seeds 2 and 4:

- The first leaf parents' rows hold parents that the write stream fetched past the region's end,
  each with eight attached leaves. The leaves were detached one at a time, about 80 issue cycles,
  before the new parent's DRAM read went out, and the parent, the first leaf and the first line's
  data then followed one another (first answer at 619).
- With the parent's fetch held while its row is flushed (``30231f1``), only one fetch could be
  held at a time. On seed 4 the third parent went out at cycle 276, after leaves 1 to 7, its row's
  flush was squeezed between leaves and ended at 430, and leaves 16 and 18 missed, a 22-cycle
  stall.
- With ``30231f1`` alone, a miss whose parent started a flush retried at once and cost about
  12 cycles on each leftover warm-up page, which took the workload's end-to-end rate from 459 to
  455.

Mends:

- ``30231f1``: a leaf parent's DRAM read goes out while its row's attached leaves are detached.
  The install is held until the old parent has left the row, and nothing uses the new row before
  it is verified. Flush steps use the issue sequence's idle cycles.
- ``b8038f6``: a flush step goes straight on to the next child when it would be chosen anyway,
  and the page frontier goes after the leaves close to the run.
- ``12902df``: a miss whose parent starts a flush waits until the flush is over.

The read-back now fails below 345 over the whole read (``93e7973``). On ``2f7a245`` the
``read_stream`` run fails that check at 343 (seed 1). The sign-off bench runs ``read_stream`` at
seed 4 from ``080c9dc`` on, because seed 1's region needs no flush at the start and so never
reaches the held fetch.

===========================================  ==================  ==================
figure (simulator, seeds 1 to 6)             ``2f7a245``         ``12902df``
===========================================  ==================  ==================
(a) whole read                               343 (seed 1), 334   345 (2,961 to
                                                                 2,962 cycles)
(a) first answer                             551 to 619 cycles   529 to 531 cycles
(a) 128th to 896th answer                    498 to 499          498 to 500
(b) 128th to 896th answer                    465 to 483          445 to 470
(b) first answer                             3,575 to 3,644      3,579 to 3,646
workload end to end (seed 1)                 459                 458
===========================================  ==================  ==================

Seeds 7 to 24 also take 2,961 to 2,962 cycles. The sign-off bench at ``080c9dc`` reads 345 over the
read (seed 4), 500 once running, and the far region's 445 once running after a first answer at
3,640 cycles.

The margin is small: the read takes 6 to 7 cycles less than 345 allows, and nearby issue orders
that were tried gave 2,976 to 3,120 cycles. The far region's rate once running fell by 13 to 20
lines per 1,000 cycles and stays above 410.

On ``491bdce`` the top's mutant check passed with 26 of 30 and 15 of 20 caught. Not run for this
change: gate-level simulation, coverage and equivalence. The top's layout on this RTL is top-15.
