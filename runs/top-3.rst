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
