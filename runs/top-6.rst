top-6: port registers at the south pins (not kept)
===================================================

The south link's inputs miss setup by 393 ps and hold by 37 ps after routing (top-5, review row
S9). Their 250 ps inside the top are spent crossing a south slice on M7, where no repeater can
stand, before the first register in the spine. This run tried the fix that S9 names: register the
link at its pins, so that every wire over the slice runs between two registers in a whole cycle.
It was made on a working copy of ``c33a962`` and did not route, so the floorplan stays as it was.

Changes tried
-------------

- A strip of 24 rows (6.48 um) under the two south slices, 320 um wide, with the die 6.48 um
  taller (549.072 x 499.77 um, 1.099:1).
- The 1,205 registers that face the south pins held in the strip by a region: the response's port
  registers (``u_merge.port_*``), the request's output registers (``u_merge.dram_*_inverted``) and
  the two ready and credit outputs. The request's ready and credit inputs feed the send logic in
  the spine and were left free.
- After global placement, each port buffer put right above its pin and each register above its
  pins, twelve registers to a column, and the strip's scan enable fed through two BUFx16f buffers
  that cross the slice once.

Results
-------

==============================================  ==================  ===================
step                                            top-5 b             top-6
==============================================  ==================  ===================
placed WNS, plain tables (ps)                   -119.7              -1,167.0
worst placed path                               south inputs        send logic into the
                                                                    output registers
``dram_rsp_data[202]`` to its port register     -393.0 (routed)     +120.4 (tree built,
                                                                    placement estimate)
clock latency at the strip's registers (ps)     -                   919 to 1,382
hold after the tree's repair (ps)               -                   -521.7
hold buffers after the tree                     10,662              6,732, rows full
global route after the tree (tracks over)       3,760               123,916, stopped
==============================================  ==================  ===================

The input paths themselves were met: with its register a few microns from the pin, a south input
arrived 120 ps before its setup at SS on the placement estimate. Three other things broke.

- Global placement first spread the strip's registers along it and put many port buffers in the
  spine, so that an input ran from its pin along the strip into the spine and back (-3,092 ps).
  Putting each register above its pins mended that.
- The placement estimate leads a wire over a slice around it, and gave 44 to 50 fF and 500 to
  700 ps to each crossing even behind a BUFx16f. Setup repair then spent itself on the crossings
  into the output registers, whose send logic sits in the spine, and stopped at -1,167 ps.
- The tree builder clustered some strip registers with leaves in the spine and put the clock gate
  of the response's port registers in the spine, so the strip's registers were clocked through one
  to three crossings with BUFx2 to BUFx4 drivers. Neighbours on a scan chain inside the strip were
  then 660 ps apart. Hold repair filled the strip's rows, and the global route overflowed by 54,252
  tracks in the strip's horizontal layers alone.

Second attempt
--------------

On a working copy of ``f1af6be`` the strip was made 12.96 um tall (48 rows, 400 um wide, die
549.072 x 506.25 um), and the port registers' clock gate (``u_merge.u_port_gate``) joined them in
it. The strip then held its cells
at 19% of its area, and 506 of the 512 data registers stood within 10 um of their pins.

===============================================  ===================
step                                             second attempt
===============================================  ===================
placed WNS, plain tables (ps)                    -1,284.3
clock latency at the port registers (ps, SS)     984 to 1,167
clock latency at a response queue entry (ps)     536 to 614
hold buffers after the tree                      29,899
global route after the tree's repair (tracks)    14,773 alone, 39,690 in the flow, stopped
===============================================  ===================

- The clock gate still hung on a leaf of the main tree, at 745 ps, and the gated tree along the
  strip added up to 420 ps behind its single drive (ICGx1, 307 ps of slew on its output). The
  port registers were clocked about 400 ps after the mean, so every south input needed about
  15 hold buffers.
- The repair put the buffers of the output registers' long data nets at the strip's east end,
  near x = 395 um, and the nets then ran up to 250 um along the strip to their registers. Such
  two-pin nets made 151,000 of the 187,000 um of horizontal global route in the strip.

Next
----

The strip needs its own clock, as its scan enable got: a clock buffer at the spine's edge and one
in the strip, crossing once, with the port registers' clock gate driven from high in the tree and
given a stronger drive. The long nets into the output registers need their buffers above their
registers, so that each crosses the slice once, straight. The south pins may also be ordered so
that the request's outputs face the send logic. Until then S9 stays open.
