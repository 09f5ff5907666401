Trial 1: first synthesis and placement
======================================

Both levels were synthesized at full size and placed on their designed floorplans, at 714 ps
with the slow corner. The RTL was the working copy of the first integration, just before the
slice (``b5bc132``) and the top (``c5925c9``) were committed, with the flow of ``852de25``.

Synthesis
---------

========  =========  ==========  =========================================
level     cells      registers   note
========  =========  ==========  =========================================
slice     108,247    14,282      AES ring about 43k, line MAC about 17k
top       235,302    61,453      slices as black boxes, tree 61.8k
========  =========  ==========  =========================================

The slice is 55% over the 70,000-cell estimate. Most of the excess is storage: eight contexts
with their 128-bit keys, eight 256-bit DRAM return beats, 24 pads and the port flops. At R = 2
the AES would shrink from about 43k to 18k cells and bring the slice near 80k, but one block every
five cycles gives a slice one line every 20 cycles and the engine 0.2 line per cycle, against the
0.5 it must carry. We keep R = 5, because the sizing parameter only trades area against the
throughput target here, and the slice fits one sign-off level (under 110,000 cells).

Placement
---------

The slice placed at 67.6% of its core (cells and macros), with setup WNS +15.6 ps, hold +23.3 ps
and 10.2% SLVT. The worst paths are the AES round (14 gates) and the bitmap lookup (26 gates),
both positive.

The top placed at 1.161:1 (449.4 x 386.9 um) with a 92.07 um spine, but its logic filled 91.6%
of the free spine rows, against the check's 80%, and missed setup by 188.8 ps (TNS -221 ns, 3,875
endpoints)::

    u_merge.u_response_queue   1,381 endpoints
    u_steer                      869
    u_tree.u_mac                 499
    dram_req_data outputs        495
    u_tree                       207

The cause is size, not the floorplan: the top's own logic was three times its estimate because
every 512-bit link was buffered in flops at depth 16, in several places. The next change cut the
fabric and DRAM receive queues to 3 entries (derived in the specification), kept one copy of each
line and shared the pending pool, which took the top's own logic outside the tree from 89,549 to
47,399 cells (``00a39f1``).

Not checked in this run: clock tree, routing, IR drop, and equivalence of the top.
