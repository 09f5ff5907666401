top-7: a buffer at every port of the routed top
===============================================

The top's partial sign-off of top-5 found 71 south inputs (``dram_rsp_data``) that reach their port
register with no buffer between, where sign-off wants a buffer at every port that switches. The
placed database of top-5 already had them bare. Port buffering before global placement gave every
port its buffer (1,219 inputs, 1,177 outputs), and the stock timing repair after placement removed
them among 20,683 buffers. That repair calls ``repair_timing`` without the flow's
``SKIP_BUFFER_REMOVAL``.

Two fixes were routed.

- Holding every port buffer (dont-touch) through that repair, and releasing them after it. The
  repair then removed 15,697 buffers instead of 20,683, the detailed router ended after 51 minutes
  with ten faults in the middle of the spine (shorts where more nets met than tracks, near
  x = 308 to 310 um and y = 204 to 220 um), and the final extraction refused the layout
  (RCX-0577). This was not kept.
- A hook after that repair, ``mee_top_port_buffers.tcl``, that gives each bare port a new BUFx3
  beside its first load and legalises (``a70ebb4``). It buffered the 71 ports again.

Results
-------

=========================================  ===============  ===============
step                                       top-5 b          top-7
=========================================  ===============  ===============
placed WNS, plain tables (ps)              -119.7           -119.7
placed TNS (ns)                            -40.3            -44.6
global route after the tree (tracks)       3,760            4,012
detailed route                             clean            clean
routed WNS, SS (ps)                        -393.0           -331.2
routed TNS, SS (ns)                        -284.7           -234.9
routed hold, SS (ps)                       -39.0            -29.9
routed setup, FF (ps)                      -80.2            -87.7
routed hold, FF (ps)                       -37.4            -17.7
slew misses, SS                            150              120
ports with no buffer (own probe)           71               0
=========================================  ===============  ===============

Figures after routing are from the flow's extraction in functional mode. The worst setup and hold
paths are still the south link's inputs into their port registers (review row S9), and the slew
misses are still on the merge's collect slots.
