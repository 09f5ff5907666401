# LAYOUT ADDITION, TOP
# With test_mode free, rst_n also reaches every clk flop through the reset synchronisers' test
# bypass. That path exists only in shift mode, which times it at 100 MHz, so the layout gives rst_n
# half a shift cycle in place of the functional mode's 714 ps.
set_max_delay 5000 -ignore_clock_latency -from [get_ports rst_n]

# The synchronisers' asynchronous clears keep the functional bound, and so do the ready levels that
# fall with them, because no transfer may be taken at the first clk edge after the assertion.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n] -to [all_registers -async_pins]
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {fab_req_ready dram_rsp_ready}]
