# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name tck -period 40000 [get_ports tck]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros come with a typical view only, so their own arcs carry 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# MODE
# Functional mode holds the scan controls off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# Timing views of a level are written without the drivers, which would count into every arc.
if {![info exists ::env(VIEW_WITHOUT_DRIVERS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# CLOCK DOMAIN CROSSINGS
# The ring node and the TAP reach clk through request and acknowledge handshakes with held data. Each
# direction is bounded by one clk period, so the held words settle before the synchronised request.
set_max_delay 714 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# Hold is meaningless across the asynchronous handshakes, whose data is held until acknowledged.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# RESETS
# Each reset asserts asynchronously and is released through its own domain's synchroniser.
# Assertion is bounded by one period of the domain, and hold does not apply.
set_max_delay 714 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_max_delay 40000 -ignore_clock_latency -from [get_ports trst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n trst_n}]

# The ready pins fall with rst_n itself, at any point in the partner's cycle, so the link's output
# budget has no meaning for that edge. It is held to one period at the pin instead, and the budget,
# which the timer takes off a max delay to an output, is added back.
set_max_delay [expr {714 + 290}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports fab_req_ready]
set_max_delay [expr {714 + 464}] -ignore_clock_latency -from [get_ports rst_n] -to [get_ports dram_rsp_ready]

# FABRIC LINK
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set fabric_inputs [get_ports {fab_req_valid fab_req_write fab_req_addr* fab_req_key_id* fab_req_id* fab_req_data* fab_rsp_ready fab_rsp_credit}]
set fabric_outputs [get_ports {fab_req_ready fab_req_credit fab_rsp_valid fab_rsp_id* fab_rsp_status* fab_rsp_data*}]
set_input_delay {*}$core_clock -max 290 $fabric_inputs
set_input_delay {*}$core_clock -min 0 $fabric_inputs
set_output_delay {*}$core_clock -max 290 $fabric_outputs
set_output_delay {*}$core_clock -min 0 $fabric_outputs

# SOUTH LINK
# The data path's ECC decode and encode share the cycle with us, so 464 ps each way are outside.
set south_inputs [get_ports {dram_rsp_valid dram_rsp_id* dram_rsp_data* dram_rsp_meta* dram_req_ready dram_req_credit}]
set south_outputs [get_ports {dram_req_valid dram_req_write dram_req_addr* dram_req_id* dram_req_data* dram_req_meta* dram_rsp_ready dram_rsp_credit}]
set_input_delay {*}$core_clock -max 464 $south_inputs
set_input_delay {*}$core_clock -min 0 $south_inputs
set_output_delay {*}$core_clock -max 464 $south_outputs
set_output_delay {*}$core_clock -min 0 $south_outputs

# REGISTER RING
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# TEST ACCESS PORT
# TDO is launched on the rising edge of TCK, so the half-period budget leaves it a full half period inside.
set tap_clock [at_mean_arrival tck]
set_input_delay {*}$tap_clock -max 20000 [get_ports {tms tdi}]
set_input_delay {*}$tap_clock -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap_clock -max 20000 [get_ports tdo]
set_output_delay {*}$tap_clock -min 0 [get_ports tdo]

# SCAN
# The chains only shift with scan_en held at 1, which this mode excludes, so the scan outputs carry
# no functional path. The scan inputs end at the held-off scan muxes and need only their delay.
set_false_path -to [get_ports scan_out*]
set_input_delay {*}$core_clock -max 290 [get_ports {scan_en test_mode}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_en test_mode}]

# Chains 38 and 39 shift on the ring and TAP clocks, so their ports take those clocks.
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 38} {incr chain} {
  lappend scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -max 290 $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_input_delay {*}$ring_clock -max 5000 [get_ports {scan_in[38]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[38]}]
set_input_delay {*}$tap_clock -max 20000 [get_ports {scan_in[39]}]
set_input_delay {*}$tap_clock -min 0 [get_ports {scan_in[39]}]
set_output_delay {*}$core_clock -max 290 $scan_outputs
set_output_delay {*}$core_clock -min 0 $scan_outputs
set_output_delay {*}$ring_clock -max 5000 [get_ports {scan_out[38]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[38]}]
set_output_delay {*}$tap_clock -max 20000 [get_ports {scan_out[39]}]
set_output_delay {*}$tap_clock -min 0 [get_ports {scan_out[39]}]
