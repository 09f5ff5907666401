top-8: the top on the repaired RTL
==================================

The RTL repairs of ``runs/repair-1.rst`` change only the top, so the slice's route-4 layout stands
(its stamps did not change, and it was rebuilt from a clean folder with the same figures, WNS
+9.5 ps and hold +14.2 and +3.9 ps). The top was laid out again at 8 threads.

Detailed routing
----------------

With the flow of top-7 the repaired top did not route. The detailed router stayed at 500 to 700
violations from its 7th to its 24th iteration and was stopped. Of 650 markers at the 20th
iteration, 368 were one short between ``dram_rsp_data[451]`` and ``dram_rsp_data[455]``, both on
one M7 track for 160 um over the south-east slice, unchanged from iteration to iteration, and most
of the rest lay in one 20 um square of the spine near (190, 200) um on M2 to M6. That square held
600 scan flops of the merge's collect slots (``u_merge.g_assemble``): the placer had packed up to
587 of the merge's cells into a 24 um bin, against at most 390 in top-7.

Two other runs were tried from the same RTL and stopped in detailed routing:

- a placement density of 0.60 with one site of padding kept in legalisation spread the spine but
  lengthened the tree, took 17,213 hold buffers after the tree (7,396 in top-7) and stood at 2,568
  violations at the 6th iteration, in a new crowd at (340 to 380, 200 to 260) um;
- more global route reserve on M2 and M3 (0.40 and 0.25) left a stuck short of the same kind
  between ``fab_req_id[1]`` and ``fab_req_credit`` and 503 to 555 violations at the 20th.

The run kept here is the top-7 flow with one site of padding kept through legalisation
(``CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1``, ``a296ab3``). The router reached zero violations at its
53rd iteration.

Results
-------

=========================================  ===============  ===============
figure                                     top-7            top-8
=========================================  ===============  ===============
cells at synthesis                         101,678          101,709
global route after the tree (tracks)       4,012            6,224
detailed route                             clean            clean
routed setup at SS, WNS (ps)               -331.2           -882.0
routed TNS at SS (ns)                      -234.9           -216.5
routed hold at SS (ps)                     -29.9            -18.7
routed setup at FF (ps)                    -87.7            -345.1
routed hold at FF (ps)                     -17.7            -28.2
=========================================  ===============  ===============

The worst setup paths are new. The ready pins now fall with the assertion of ``rst_n``, through
a reset synchroniser beside each ready port, and ``rst_n`` enters on the west edge. Its path to
``dram_rsp_ready`` takes 1,132 ps through 17 buffers against the 250 ps that the 714 ps bound from
``rst_n`` leaves after the 464 ps output budget, and the recovery of the three ``rst_n``
synchronisers misses by up to 283 ps (it passed by 314 ps in top-7, when ``rst_n`` had one
synchroniser). The south link's input paths of review row S9 are as before.

Not run on top-8: the partial sign-off (slack and electrical), flat timing, the scan and key-leak
simulations of its netlist, DRC and LVS.
