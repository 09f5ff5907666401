scan-1: scan flush, key leak and four-state reset on the layout netlists
========================================================================

``make scan-mee_slice scan-mee_top xstate-mee_top`` ran at ``773b114`` on the routed slice of
route-2 and the placed top of ci-2, with the netlists written from those layouts and the kit's
cell models in the simulator's four states. The three targets together take under two minutes.

Results
-------

==================================  ======  ====================================================
check                               result  figure
==================================  ======  ====================================================
slice chains 0 to 7                 pass    1,827 or 1,828 flops each, 14,618 in all
top chains 0 to 31 (in the slices)  pass    as the slice's
top chains 32 to 37 (clk)           pass    5,768 or 5,769 flops each
top chain 38 (ring_clk), 39 (tck)   pass    139 and 94 flops
key leak, scan_en 18 cycles late    pass    7 secrets and their first round keys, 93,314 bits read
key leak, scan_en with test_mode    pass    the same search, on the secrets alone
four-state reset, RTL and netlist   pass    no valid, ready, credit, ring or TAP output unknown
==================================  ======  ====================================================

The first key-leak run with ``scan_en`` raised at the same time as ``test_mode`` failed on the
placed top of ci-1: seven registers of the top (``u_regs`` H, tree key and key words, the key
table's staged key, the steer's context key and the node cipher's first stage) came out of the top's
own chains. The scan swap had connected every top flop's enable to the ``scan_en`` pin, and only
the slices took the gated enable that holds the chains until the clk domain has been in reset for
16 cycles. The swap now gives the top's flops the gated enable (review S7), and the same run passes.

Each check was also seen to fail on a bad input: a slice flop's enable tied low (chain 2 never
delivers the pattern), a broken chain (the tracer stops), a stream cut short, ``scan_en`` one
cycle early against the entry rule (19 slice chains wrong), and the core reset left out (four
outputs unknown on the RTL, six on the netlist).

Weaknesses
----------

- The search finds a secret by rebuilding each register from the flop names. A plain search of
  the output streams found nothing even in the leaking run, because placement order and the
  inverting scan flops scatter each register's bits.
- Pads, AES states and round keys after the first are not searched.
- The reset check covers all resets together at their minimum lengths, not each reset alone or
  other release orders.
- The top was placed, not routed, and the slice netlist is the routed one.
