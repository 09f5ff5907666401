top-9: the top with the side pool, the eviction through the write-back queue and the rst_n bound
==================================================================================================

The RTL of ``runs/repair-2.rst`` changes only the top (the steer's side pool for reads and the
walk's evictions through the write-back queue), so the slice's route-4 layout stands; its stamps
did not change. The top grew from 101,709 to 105,443 cells at synthesis.

Two flow changes came with it:

- The layout constraints now bound ``rst_n`` to the reset synchronisers' clears and to
  ``fab_req_ready`` and ``dram_rsp_ready`` by the functional 714 ps (``ad8cfe3``). Before, the
  layout gave ``rst_n`` 5 ns everywhere for the shift mode's bypass, and the flow never repaired
  those paths.
- Three sites of padding in global placement in place of two (``60f7626``).

Detailed routing
----------------

A trial of ``c69e038`` with the new constraint alone stopped after 23 iterations with 59
violations, and the final report then refused the shorted nets. The first run of the new RTL at
two sites of padding stood at 906 violations after 64 iterations (an hour). Of 1,683 markers at
the 10th iteration, 931 were shorts and 720 spacing and end-of-line markers on M2 and M4. 642 of
them lay in two clusters of the spine's middle, near (180, 200 to 240) um and (260, 240) um, and
321 were one short between ``dram_rsp_data[90]`` and ``dram_rsp_data[134]`` on M7 over the south
channel. Global route ended 10,959 tracks over after the tree, most of it horizontal in the
spine's middle. Two more router calls from those wires did not help (1,550 violations).

With three sites of padding global route ended 11,336 tracks over, but the clusters spread, and
the router reached zero violations at its 43rd iteration in 26 minutes. A run at a placement
density of 0.65 was started beside it and stopped once this one had routed.

Results
-------

=========================================  ===============  ===============
figure                                     top-8            top-9
=========================================  ===============  ===============
cells at synthesis                         101,709          105,443
placed setup at SS, plain tables (ps)      -743.9           -219.5
global route after the tree (tracks)       6,224            11,336
detailed route                             clean            clean
routed setup at SS, WNS (ps)               -882.0           -394.9
routed TNS at SS (ns)                      -216.5           -548.1
routed hold at SS (ps)                     -18.7            -13.4
routed setup at FF (ps)                    -345.1           -98.4
routed hold at FF (ps)                     -28.2            -25.9
``rst_n`` to ``dram_rsp_ready`` (ps)       -882.0           -141.9
``rst_n`` to ``fab_req_ready`` (ps)        -851.6           -27.2
worst ``rst_n`` recovery (ps)              -283.2           +119.6
=========================================  ===============  ===============

The ``rst_n`` paths are now repaired, and every synchroniser meets recovery. The ready pins still
miss, because ``rst_n`` enters on the west edge at the spine's height and both ready pins sit in
the middle of the north and south edges. The path crosses half the spine and a slice, and the
last 157 um over the slice or the channel cannot be buffered, since the top has rows only in the
spine. Its 250 ps (``dram_rsp_ready``) and 424 ps (``fab_req_ready``) after the output budgets
leave no room for that.

The worst setup paths are again the south link's inputs into their port registers (review row
S9). The TNS grew from -216.5 to -548.1 ns. The flow's routed report lists the 20 worst paths of
each group, all of them south link inputs, and where the rest lie was not read. The hold misses at SS and FF are the south link's inputs, the tree's parent counter
into its MAC response register (-6.7 ps at SS) and slice 0's metadata into the merge's collect
slots (-24.0 ps at FF).

Partial sign-off
----------------

The sign-off command's slack and electrical checks ran on top-9 (``--only slack,electrical``, four
jobs, 55 minutes). Every failing item has its pending row:

=============================  ==========================  ==========================
item at SS, func               top-7 rebuilt at d00bc2a    top-9
=============================  ==========================  ==========================
setup                          -344.9 ps, 3,200 ends       -399.8 ps, 6,262 ends
output setup                   -97.3 ps, 113 ends          -184.2 ps, 531 ends
hold                           -32.3 ps, 270 ends          -18.8 ps, 22 ends
hold at FF                     -28.0 ps, 706 ends          -25.1 ps, 356 ends
slew over 320 ps               179 pins                    197 pins
rst_n recovery                 passed                      +131.1 ps
=============================  ==========================  ==========================

The worst setup is still the south link's inputs, but the count doubled. Summed by endpoint
group at SS, the misses are the south link's port registers (511, worst -399.8 ps), the node
cache's write data (836, -189.8 ps), the tree's line register and walk state (-231.5 ps), the
write-back queue's line entries fed from node-cache read data (558, -183.0 ps), the merge's data
into the slices (-203.4 ps) and ``dram_req_data`` (435). The tree's write-back paths are new with the
walk's pushes into the write-back queue. Whether the other new misses come from the RTL or from
the wider spread of three sites of padding was not separated, since no run of the new RTL at two
sites routed. Output setup now includes ``rst_n`` to
``dram_rsp_ready`` (-147.2 ps) and ``fab_req_ready`` (-31.0 ps).

Not run on top-9: flat timing, the scan and key-leak simulations of its netlist, DRC, LVS, power
and IR drop. Equivalence of the routed netlist to the RTL passed (the landing check's proof).
