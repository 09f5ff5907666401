grt-1: the slice's global-route overflow
========================================

The slice of route-3 routes with no detailed-routing violation, but its global route leaves 393
tracks of overflow, one track on each of 393 gcell edges, on M2 (184) and M4 (209), against a
target of none before detailed routing. Most of the edges lie in a band under the east half of the
pin field, where the host buses turn from their pins into the port registers, and a few in the
AES logic. M2 and M4 are 49% and 66% used over the whole slice.

We tried three ways to clear them: smaller reserves, more iterations, and lower density under
the pins. The first two started from route-3's clock-tree database, the third from its netlist
(the route-3 RTL, layout inputs of ``dd06678``), all in scratch builds outside the repository.

Layer reserves
--------------

The global router keeps part of each layer free for the detailed router (the reserve set in
``flow/scripts/groute_layers.tcl``: M2 25%, M3 15%, M4 10%, M5 10%). Smaller reserves on the two
horizontal layers clear most of the edges, but the detailed router then can't finish:

===========================  ==========  ============  =================================
M2 / M4 reserve              iterations  overflow      detailed route
===========================  ==========  ============  =================================
25% / 10% (route-3)          30          268           0 violations in 60 s
25% / 10%                    100         268           not run
20% / 5%                     30          115           not run
15% / 5%                     30          43            not run
20% / 0%                     30          34            not run
15% / 0%                     100         25            285 violations left after 6 rounds
===========================  ==========  ============  =================================

The first row was routed alone from the tree's database, without the flow's repairs after global
routing, which is why it shows 268 and not the flow's 393. With M3 and M5 reserves of 5% the
overflow was 235.

Half density under the pins
---------------------------

We held the cells to 50% density in a 20 um band under the pin field and in 16 um strips before
the line buffers' pin edges, with reserves of 20% and 5%. The blockages were removed before
legalisation, because taps lie under them. Global route gave 134 tracks, and the detailed router
left 225 violations and unrouted nets, nearly all in the rows just below the band, where the cells
that left it had packed.

Result
------

None of the three closes both steps. The overflow stays, with route-3's reserves, and is listed in
the README against its target. It comes from the slice's utilization (65.8% after routing, against
the 62% planned), not from a setting: the detailed router needs the reserves that leave it. The
flow is unchanged.
