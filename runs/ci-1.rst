ci-1: both levels placed from a clean checkout
==============================================

The landing check ran from a clean clone of ``676c6f0``: synthesis and placement of both levels,
the placed-slack and floorplan checks, then the early constraint check and equivalence. The slice
is placed through one round of timing repair, the top through detailed placement only.

Results
-------

===========  =========  ===========  ==========  ==========  =====================
level        cells      setup WNS    setup TNS   hold WNS    fill
===========  =========  ===========  ==========  ==========  =====================
mee_slice    110,629    +1.7 ps      0           +26.8 ps    69.1% of the core
mee_top      132,786    -5,288.6 ps  -41,831 ns  -5.8 ps     100% of the spine rows
===========  =========  ===========  ==========  ==========  =====================

The slice passed the floorplan check: 216.54 x 145.26 um (1.491:1), all six macros facing the
logic, 1,608 pins on the north edge at or below M5, and eight chains holding all 14,618 scan flops
(1,827 or 1,828 each). Against trial-1 its slack fell from +15.6 to +1.7 ps, because layout repair
may no longer use the xp and HB cells that it had spent freely before (14,773 INVxp33 in the
floorplan repair alone).

The top's worst path is a fan-out left unbuffered, not logic depth::

    u_tree.read_pending/QN     fanout   368   309 ps
    _141456_ (INVx6)           fanout 1,166  1,050 ps
    _171413_ (AO33x2)                       4,447 ps
    u_tree.row_q[504]/D                     5,950 ps arrival, slack -5,288.6

The spine's rows hold 23,323 um2 and the top's cells need all of it, so the placer had no room for
the buffers that repair would add. The cause is the top's own logic: 132,786 cells at synthesis,
of which the tree is about 86k since its fill engine came in (``6d1f0d7``), against 60,000
planned. The spine was sized for about 45,000 cells. The fixes, in order: cut the tree (the fill
engine's 23k cells and the old sequencer's duplicate miss walk), then grow the spine if the
rest still needs it, and record the new outline ratio.

Not run in ci-1: clock tree, routing, IR drop and the whole sign-off.
