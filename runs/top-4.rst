top-4: a taller spine for the top's buses
=========================================

top-3 left the top's global route 1.12 million tracks over at placement, with the top's own logic
at 101,678 cells (``7a0343b``). Cutting the logic further, toward the 60,000 cells planned, needs
RTL work on every unit of the top. We tried the floorplan first: these runs place the same
netlist, on the same slice views (route-4), in taller spines, and read the global route of each
placed database. They were made in scratch builds, outside CI, five congestion passes each unless
stated.

What fills the spine
--------------------

A horizontal cut through the middle of the spine is crossed by the links of both slices on that
side (about 1,350 bits a slice), the node cache group's read and write data and the tree's
registers. At 92 um the spine's M2, M4 and M6 give that cut about 4,200 tracks after the router's
reserve, so the buses alone nearly fill it, whatever the cell count. Every probe below shows the
overflow in the middle third of the spine, x 160 to 330 um, and almost all of it on the horizontal
layers, while M3, M5 and M7 stay under half full.

In probe B the key table stood in the middle of the spine, and the overflow lay on both sides of
it. The two macros block M1 to M4 where every bus crosses, so C moves them above and below the
west group's innermost node cache macro, pins facing the logic. The nets of C's worst gcells were
led by the tree's write data into the node cache (334 of the first 2,000), slice responses into the
merge's collect slots for the west slices (266 and 181) and request data from the steering into
the slices (192).

Runs
----

=====  ==========  ===============  ==========  =======  =============  ===============  ===========  ========
run    spine (um)  die (um)         key table   density  reserve M4-M7  other            overflow     WNS (ps)
=====  ==========  ===============  ==========  =======  =============  ===============  ===========  ========
top-3  92.07       479.95 x 406.89  middle      0.70     0.25                            1,123,201    -90.6
A      126.63      497.23 x 441.45  middle      0.70     0.25                            753,232      -89.7
A      126.63                       middle      0.70     0.10                            444,668
A      126.63                       middle      0.55     0.10                            420,937
B      143.91      514.51 x 458.73  middle      0.70     0.25                            353,613      -95.5
B      143.91                       middle      0.70     0.10                            142,042
B      143.91                       middle      0.50     0.10                            165,171      -95.5
C      143.91                       west group  0.70     0.10                            135,566      -92.4
D      143.91                       west group  0.70     0.10           inflation        143,851      -109.0
E      143.91                       west group  0.70     0.10           padding          119,711      -90.5
F      143.91                       west group  0.70     0.10           padding, pins    140,133      -113.9
G      161.19      531.79 x 476.01  west group  0.70     0.10           padding, pins    24,135 (30)  -100.3
H      161.19                       west group  0.70     0.10           padding          28,178 (30)  -103.1
I      178.47      549.07 x 493.29  west group  0.70     0.10           padding          12,155 (30)  -117.6
J      161.19                       west group  0.70     0.10           padding, mouths  22,946 (30)  -102.2
K      178.47                       west group  0.70     0.10           padding, mouths  2,908 (30)   -129.2
=====  ==========  ===============  ==========  =======  =============  ===============  ===========  ========

Overflow is the global route's, in tracks, after five congestion passes, or after thirty where
marked (30). WNS is placed setup slack at SS with placement parasitics. "inflation" is a routability
target of 0.85 with cells swelling up to four times, "padding" two sites beside every cell in global
placement, "pins" the fabric and DRAM pins spread over 240 um instead of 180 and 200, and "mouths"
density caps of 30% over the middle 220 um of the spine's long edges, 20 um deep, during global
placement.

- The reserve on M4 to M7 is the share of tracks that the global router keeps back. The slice uses
  a tenth on M4 and M5, and the top now does the same on M4 to M7 (``mee_top_groute.tcl``). M2
  keeps a quarter for pin access.
- Spreading the cells did not help by itself. A lower density (B at 0.50) and stronger cell
  inflation for routability (D) both did worse, because the overflow comes from buses that cross
  the middle, not from crowded pins. Two sites of padding beside every cell (E) took 16% off.
- Spreading the link pins over 240 um (F) made it worse at 144 um, so H keeps the committed pins.
- The spine's height is what the overflow follows, as top-2 found: it halves with every 17 um.
  At 161 um and 178 um what remains is spread thinly (at most 124% of a gcell's capacity) and
  mostly on M2 and M4.
- In I the rest of the overflow lay along the spine's south edge in the middle, where the steering's
  request data enters the south slices, their DRAM requests leave for the merge's assembly slots
  and the DRAM response pins come in. Capping the density there and at the north edge (K) took it
  from 12,155 to 2,908 tracks.

Outline
-------

We took K. Its die is 549.07 x 493.29 um (1.113:1), 39% more area than top-3's, with 34.56 um of
empty die beside each row of slices. The target ratio of 1.2 would need another 43 um of empty
width. The spine's free rows are then filled to about 40%, against 86.9% at 92 um.

Placed timing moves with the outline (-90 to -129 ps), as the links and the node cache buses get
longer. The worst paths stay the south link
into its port register and the node MAC's hash (top-3).

The committed run
-----------------

We placed the top again from the committed files (``5447662``, build of the route-4 slice), which
gave K's placement exactly, and let the flow go on through the clock tree and global route:

===================================  ==============================================
step                                 result
===================================  ==============================================
placement                            WNS -129.2 ps, TNS -28.1 ns, hold +24.3 ps
clock tree (``clk``)                 32,302 sinks, 3,026 buffers, latency 334.9 to 664.2 ps
repair after the tree                12,660 hold buffers; setup -208.8 ps, 1,869 endpoints
global route, 30 passes              21,849 tracks over, 4 gcell edges short of tracks
repair after global route            9,837 more hold buffers; setup -260.6 ps, 6,601 endpoints
global route after that repair       95,401 tracks over
===================================  ==============================================

The worst path after the global route runs from ``dram_rsp_data[214]`` into
``u_merge.port_data[214]``. The first 400 of the ``u_merge.port_data`` registers stand at a median
of 26 um above the spine's south edge (8 um at ``7a0343b`` in the 92 um spine), because the density
cap over the south mouth keeps cells back from it. A probe (M) kept the 587 ``u_merge.port_*``
registers in the south mouth by a region of their own: placed setup then read -119.7 ps, on
``dram_rsp_meta`` into ``u_merge.port_meta``, against -129.2 ps. So the register's place explains
about 10 ps. Most of the miss is the wire from the south pins across the south slice (155 um) in
the 250 ps that the south link leaves, as at 92 um (-90.6 ps).

The region also took the global route at placement from 2,908 to 755 tracks. Taken on through the
tree, M's global route ended 8,069 tracks over (21,849 without the region). Its repairs added
13,506 hold buffers after the tree and 19,237 after the global route, setup ended at -290.4 ps
(the merge's assembly header queue into ``dram_data_inverted``), and the overflow rose to 20,670.
The router's global route does not stop on overflow, so the flow went on into detailed routing; we
stopped it in the first pass, at 509,193 violations.

The repairs then added 22,500 hold buffers, which undid most of the routing room that the
floorplan had won. The first hold pass after the tree found 8,577 endpoints short, led by scan
inputs (``SI``) of the merge's assembly slots at -50.1 ps: the chains are stitched by location
before the tree, so neighbours in a chain can hang on different branches of it (not measured
here). We stopped the run before detailed routing, because neither the overflow nor
setup was near closing.

Next
----

- Give the south link's inputs a faster way across the south slices than the placement estimate
  assumes (M7 for the whole crossing, with sized repeaters over the channel), and keep the port
  registers in the mouth as probe M did.
- Stitch the top's chains again after the tree, neighbours on the same leaf or its siblings, so
  that shift paths need few hold buffers. Only the first pass's endpoints were read here.
- Cut the top's logic toward the 60,000 cells planned, or put the tree's row datapath beside each
  bank (review row S8), so that the spine need not grow further.

Not run
-------

The probes' figures are from placement, with the router's own reserves, so they rank the
floorplans but do not promise a clean detailed route. The placed top is pictured in
``runs/mee_top_placed.png``. The top's detailed route, GDS and sign-off
were not run.
