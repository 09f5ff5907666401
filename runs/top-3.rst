top-3: the top's wire budget
============================

top-2 traced the worst gcells of the top's global route to the node cache buses and the slice
links. Here we measured where the wire goes on the placed top of route-3 (``11cf7ce``, 117,693
cells, spine 92 um), by the half-perimeter length of every signal net after placement, grouped by
what the net touches:

============================  =========  =============  ================
nets touching                 nets       length (um)    horizontal (um)
============================  =========  =============  ================
only the top's own cells      140,759    1,833,344      1,372,161
a node cache macro            2,068      175,352        162,113
a slice pin                   5,498      339,481        108,257
a port of the top             2,441      388,805        20,460
============================  =========  =============  ================

The port nets run vertically over the slices on M7, where there is room. In the logic rows between
the node cache groups (307 x 88 um) the horizontal layers M2, M4 and M6 give 64 tracks per um of
height, 1.73 million um of track, and 1.30 million after the router's reserve of a quarter. The
nets' horizontal half-perimeters there add up to about 1.64 million um before any detour, and
1.37 million of it belongs to the top's own logic nets. A global route of this placement, before
the clock tree, overflows by 1.32 million tracks, on M2 (107% of the reserved capacity), M4 (116%)
and M6 (120%). The node cache and slice buses add to it, but they are a sixth of the horizontal
wire. The top's own logic is what fills the spine, so its cell count has to come down, as the size
bar also asks.

After the cuts
--------------

The tree's shared row registers and Karatsuba node MAC and the datapath's trims (``966dbd0``) took
the top to 103,006 cells, and the tree's registered row lock and single bank read mux
(``7a0343b``) to 101,678. We placed each again in the same floorplan, from a clean build:

=================================  ================  ================  ================
figure                             ``11cf7ce``       ``966dbd0``       ``7a0343b``
=================================  ================  ================  ================
cells at synthesis                 117,693           103,006           101,678
registers                          34,693            32,542            32,543
spine rows filled                  96.3%             89.0%             86.9%
placed WNS, TNS (ps)               -108.7, -50,962   -112.5, -35,151   -90.6, -18,421
global route overflow (tracks)     1,323,283         1,255,302         1,123,201
=================================  ================  ================  ================

Cutting 14% of the cells took 15% off the overflow, which stays above a million tracks. At
``966dbd0`` the worst gcells lay 90 to 100 um in from the west node cache group (x 173 to 190 um),
at 2.5 times their horizontal capacity. Tracing the first 1,500 nets
of the worst 2,000 gcells to their ends gives node cache read data into the tree (261), the tree's
registers (102), the steering's request beats into the slices (88), and slice responses and DRAM
requests into the merge's collect and assembly slots (65 and 121). So in the hottest place the
node cache buses do lead, which is review row S8: the tree's row datapath has to sit with each
bank.

At both commits the worst placed path is the south link's data into its new port register
(``u_merge.port_data``): 464 ps of input delay, 75 ps at the pin and about 230 ps of buffers over
the 155 um from the south edge across the south slices to the spine. The estimate prices these
nets at the average signal layer, while they will route on M7; this is judged again at global
route.
