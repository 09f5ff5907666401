# LAYOUT ADDITION, TOP
# With test_mode free, rst_n also reaches every clk flop through the reset synchronisers' test
# bypass. That path exists only in shift mode, which times it at 100 MHz, so the layout gives rst_n
# half a shift cycle in place of the functional mode's 714 ps, which bounds only the synchronisers.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]
