top-13: port strips for inputs with a skew limit on the tree (trial, not kept)
==============================================================================

The trial took top-12 L3 (``56501e8``'s flow on ``5413bde``'s RTL) and added the input half of
top-12's port strips: each fabric and DRAM input's buffer in a 4.32 um strip of rows between its
pin and the slices, the die 8.64 um taller (583.63 x 536.49 um), the crossing wire held through
placement and the tree and freed at the global route. The clock tree also got ``-max_skew 40``,
because sign-off holds port registers to 30 ps of the mean clock arrival and the routed tree of L3
spread the registers from 556 to 715 ps. It was built at 8 threads and stopped in detailed routing.

=============================================  ====================  ====================
figure                                         L3                    top-13
=============================================  ====================  ====================
setup after placement repair (estimate)        -576.6 ps             -884.5 ps
setup TNS after placement repair               -1,225.8 ns           -1,650.2 ns
worst end after placement repair               ``dram_rsp_ready``    ``dram_req_data``
setup after the tree's repair (estimate)       -242.1 ps             -426.3 ps
tree latency, all sinks                        306.9 to 612.0 ps     396.8 to 742.4 ps
clock tree wire                                172,593 um            167,730 um
global route overflow after the tree           1,058                 3,790
global route overflow after repair             1,317                 4,837
=============================================  ====================  ====================

What worked is the input path. On the tree's estimate, ``dram_rsp_data[21]`` now takes 10 ps at
the pin, 37.6 ps in its strip buffer and 71.3 ps over the slice to its port register, against
525 ps on L3's routed layout, and it misses by 55.9 ps only because of the clock:

::

  765.7 1230.2 ^ input external delay
   10.0 1240.2 ^ dram_rsp_data[21] (in)
   37.6 1277.9 ^ rebuffer53770/Y (BUFx12f_ASAP7_75t_R)
   71.3 1349.2 ^ u_merge.port_data[21]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
  661.2 1375.2   clock network delay (propagated)
  -55.9          slack (VIOLATED)

Three things went wrong:

- The DRAM request's outputs became the worst paths, as in top-12 S. ``dram_data_inverted[185]``
  stands at x = 412 um while its pin is at x = 181 um, and placement repair ran its output
  through eleven buffers west to x = 181, back east to x = 288 and down to the mouth, 380 ps
  before the last buffer drives the crossing. The register's place follows the merge's request
  logic, which nothing ties to the pin order.
- The port registers are clocked through the response port's clock gate, which the tree reaches
  166.6 ps before its last register (CTS-0927). Their clock came 32 ps earlier than that of the
  ungated registers beside them, and the skew limit did not reach them.
- The skew limit made the tree 130 ps longer at its far end, which the 5% derates turn into about
  13 ps on every path, and the global route came out three times as far over.

So the strips stay out of the flow. A next attempt needs the output registers held near their
pins, the port registers off their clock gate, and no skew limit on the tree.
