top-15: the fill engine's held fetch laid out, and spaced crossings tried
========================================================================

top-15 lays the top out again on the RTL of repair-5 (``12902df``, with the bench list of
``080c9dc``), with top-14 T4's flow unchanged. The slice's netlist and layout are unchanged. Before
it, three trials on the RTL of ``2f7a245`` looked for the cause of the south link's slow inputs
(review S9). All runs were built at 8 threads.

The crossings' load
-------------------

Sign-off's own extraction of top-14 T4 gave ``dram_rsp_data[237]`` 52.6 fF, 43.2 fF of it coupling,
34.6 fF of that to ``dram_req_data[234]`` and ``dram_req_data[353]``. The router had taken the wire
22 um east along the die's edge below the slice and up the channel between the south slices on the
track between those two outputs, then 17 um back west in the spine. Over a slice only M7 is open,
so a crossing cannot change track there, and where the crossings crowd they lie on neighbouring
tracks. The partner's BUFx2 then leaves 445 ps of slew at the mouth buffer.

Trials
------

- T5: a non-default rule that keeps the next track free on M5 to M7 for all 1,207 crossings
  (``create_ndr``, ``assign_ndr`` before the global route), with the south pins spread over 260 um
  instead of 200 um and the mouth's buffer rows over 270 um. The global route dropped the rule
  from 925 nets for congestion, overflowed by 2,092 tracks after the tree, up to 143% below the
  slices at (297.5, 1.1) um, and stopped (GRT-0116).
- T5b: the rule on the 589 input crossings alone, from T5's tree. The global route overflowed by
  60 tracks, but the detailed router stood at 7,063 violations after four passes, 6,830 of them
  shorts on M7, and was stopped. T2 of top-14 had stalled the same way.
- T5c: the spread pins without the rule, from T5's tree. It routed clean. The inputs' crossings
  fell to 33.4 fF and 269 ps of slew (98 ps), and the worst input to -189.3 ps, but the mouth buffer
  then drove 41 um along the spine to a port register that stayed in the 220 um region, and the
  DRAM request's registers fell to -299.2 ps. TNS was -460.4 ns.

None was kept. A spread pin row needs the port registers and the DRAM request's registers spread
with it, and the detailed router cannot hold a spacing rule over the slices, where no wire can
step aside.

top-15
------

=========================================  ================  ================
figure (SS, the flow's extraction)         top-14 T4         top-15
=========================================  ================  ================
cells at synthesis                         115,860           117,065
placed setup, 4 threads / 8 threads        -135.4 ps / -     - / -129.1 ps
global route overflow after the tree       1,009             664
global route overflow after its repair     3,031             2,235
detailed route, after the routed ECO       0                 0
setup WNS routed                           -269.4 ps         -202.2 ps
setup TNS routed                           -353.7 ns         -326.4 ns
worst input into a port register           -269.4 ps         -163.3 ps
hold routed                                +0.9 ps           +3.0 ps
FF setup / hold routed                     -14.9 / -0.9 ps   +10.1 / +0.7 ps
=========================================  ================  ================

The routed misses by group (worst, endpoints):

::

  u_tree.u_fill.g_buffer_expect[*].value[*]     -202.2   122   the fill engine's expected MACs
  u_tree.u_cache...u_macro/wd_in[*]             -195.0   915   node cache write data
  u_slice1/cfg_hash_key[*]                      -188.0     9
  u_tree.u_mac.feed_odd[*]                      -182.9   112
  u_merge.dram_ready_q                          -163.5     1
  u_merge.port_data[*]                          -163.3   512   south inputs (review S9)
  u_merge.dram_data_inverted[*]                 -149.5   359   DRAM request registers
  dram_rsp_ready                                 -79.0     1

The worst south input now takes 124.7 ps over the crossing at 42.6 fF and 342.5 ps of slew, and
135.8 ps in its mouth buffer, and its port register takes the clock 70 ps before the path's
reference. At placement the worst path is the fill engine's install set from its buffer owner,
18 cells deep (-129.1 ps on ideal clocks). Among the routed misses it stays above -113 ps.

The slices' timing, the router's DRC count (0 after the ECO), the floorplan and bump checks, and the
stage checks against ``signoff/pending`` were run on this layout. Not run on top-15: DRC, LVS and
the whole sign-off.
