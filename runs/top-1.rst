top-1: the top's first clock tree
=================================

The top's clock tree and repair ran on the placement of ci-2 (``6ecdb7a``), with the flow's own
settings (``flow/mee_top/route.mk``), in a scratch copy of that build. The run was stopped after
55 minutes in the repair after the tree.

The tree itself is sound. It balanced the slices by the insertion delay in their views::

    clk    34,626 sinks   latency 247.1 - 484.1 ps   largest slew at a register 41.0 ps
    ring_clk                latency 138.7 - 139.5 ps   skew 0.8 ps
    tck                     latency 155.5 - 156.4 ps   skew 0.9 ps

The 237 ps between the earliest and latest ``clk`` sinks is the slices' own tree (233 to 237 ps in
route-2): their clock pins are reached that much earlier than the spine's flops.

The repair then failed for room. It inserted 8,977 hold buffers into a spine already 95.8% full,
and stopped with the rows full::

    [WARNING RSZ-9913] No room was found in the rows for more hold cells.
    [INFO RSZ-9488] 2751 endpoints that miss hold take setup slack, which setup repair has to win back.
    [INFO RSZ-9482] The rows are full.

Routing the top therefore waits for room in the spine: either the top's logic comes down toward
the 60,000 cells planned (the node MAC alone is 36.7k), or the spine grows, which lowers the
outline's ratio from 1.18 toward 1.1. Nothing after the tree was run.
