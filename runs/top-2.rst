top-2: the top's clock tree repaired, and its global route
===========================================================

These runs were made in scratch builds, outside CI. The first two used the ci-2 netlist and
placement (``6ecdb7a``, 124,103 cells). The outline experiments used the top synthesized at
``128cbcb`` (118,060 cells) with the ci-2 slice views.

Hold after the tree
-------------------

top-1 found 39,936 endpoints short of hold after the tree, and the repair ran out of room. We read
the endpoints at the fast corner before any repair:

=============================  =========  ===================
endpoints short of hold        count      typical slack (ps)
=============================  =========  ===================
scan enable pins (``SE``)      15,894     -10 to -80
node cache inputs              1,131      -81 average, -192
other flops                    less than 1,000  -10 to -30
=============================  =========  ===================

The tree itself was balanced: 34,226 of the top's flops had their clock at 475 to 500 ps, and the
four slices' pins at 260 to 265 ps, 235 ps ahead for their own trees. Two faults made the misses:

- ``scan_free.sdc`` set the input delay of ``scan_en`` and ``test_mode`` to 0 from the clock's
  source, while the mode files count it from the mean clock arrival. Against a 480 ps tree every
  path from ``scan_en`` to a scan enable pin missed hold. The line is gone and the mode files'
  delays stand (``a90347a``).
- The post-tree hook hung each SRAM's clock pin straight on the nearest register leaf net. One leaf
  drove four node cache macros over 60 to 80 um of unbuffered wire, so their clock came at 566 ps
  (772 ps at the slow corner) with a 590 ps slew::

      139.7   36.9   22.2  304.3 ^ clkbuf_leaf_435_clk/Y (BUFx6f_ASAP7_75t_SL)
             589.8  262.0  566.4 ^ u_tree.u_cache.g_bank[1].g_macro[0].u_sram.u_macro/clk (fakeram_256x128)

  Each SRAM now gets a clock buffer of its own beside its pin, fed from the input of the nearest
  leaf buffer.

With both fixes the same placement went through the tree and its repair in 24 minutes (8 threads
shared): 1,870 endpoints in the first hold pass, 5,969 after setup repair, 8,690 hold buffers in
all, hold met (+0.8 ps against a 10 ps margin). Most of the second pass were scan paths from a flop
to its chain neighbour (``SI`` pins).

Global route
------------

The global route of that tree overflowed by 1.7 million tracks, mostly horizontal, and stayed there
through three extra passes, so we stopped it. The congestion report puts the worst gcells in the
middle third of the spine (x 160 to 320 um), at up to 67 tracks against 14 to 18. Tracing the
nets of the worst gcells through their buffers gives their ends:

- node cache read data into the tree's logic (267 of the first 1,500 nets), and the tree's
  registers into the node cache's write data (229 and 74);
- slice ``mem_req`` beats into the merge's assembly slots of the east slices (185);
- the node MAC's words (75), register fields into the slices (75).

The node cache stands at both ends of the spine, and its 2 x 512 bits of read data and 2 x 512
bits of write data run horizontally to the tree's datapath in the middle, beside the links of
the steering and merge. The spine's horizontal layers (M2, M4 and M6) can't carry that.

We then placed the 118,060-cell top in two taller spines, with no other change, and read the
global route after detailed placement:

=======  ======  ==============  ==============  ===========  =====================
run      spine   die (um)        width / height  density      overflow (tracks)
=======  ======  ==============  ==============  ===========  =====================
ci-2     92 um   479.95 x 406.89 1.180           0.70         1,719,895 (after tree)
A        122 um  479.95 x 436.32 1.100           0.55         953,819
B        160 um  479.95 x 474.66 1.011           0.45         395,731
=======  ======  ==============  ==============  ===========  =====================

Even at 160 um, with the cells at 38% of the free rows, the same nets lead the report. A taller
spine alone would have to give up the outline's ratio entirely, so the committed floorplan stays
at 92 um and 1.180.

Next
----

- Put each node cache bank beside the part of the tree that reads it, so that the 512-bit rows
  stay local, and keep the long links to the narrow version and fill requests. This needs the
  tree's row datapath split per bank in the RTL.
- Cut the top's own logic further. The pending pool (96 entries of 64 bits, about 13,000 cells)
  would fit one 128 x 64 SRAM, which adds a macro and needs the same review as any change of the
  plan.
- The top is not routed.
