# CLOCKS
create_clock -name clk -period 714 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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

# PORT BUDGETS
# Every slice port is registered next to its pin. The top owns 60% of the period on each side,
# counted from the mean clock arrival at the slice's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * 714}]

# HOST LINK
set host_inputs [get_ports {host_req_valid host_req_write host_req_last host_req_addr* host_req_key_id* host_req_id* host_req_data* host_ctx_valid host_ctx_key* host_ctx_version* host_ctx_error host_rsp_credit}]
set host_outputs [get_ports {host_rsp_valid host_rsp_last host_rsp_zero host_rsp_id* host_rsp_status* host_rsp_data* host_req_credit host_ctx_credit}]
set_input_delay {*}$outside -max $budget $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max $budget $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs

# DRAM LINK
set mem_inputs [get_ports {mem_rsp_valid mem_rsp_last mem_rsp_tag* mem_rsp_data* mem_rsp_meta* mem_req_credit}]
set mem_outputs [get_ports {mem_req_valid mem_req_write mem_req_last mem_req_addr* mem_req_tag* mem_req_data* mem_req_meta* mem_rsp_credit}]
set_input_delay {*}$outside -max $budget $mem_inputs
set_input_delay {*}$outside -min 0 $mem_inputs
set_output_delay {*}$outside -max $budget $mem_outputs
set_output_delay {*}$outside -min 0 $mem_outputs

# BITMAP LINK
set bitmap_inputs [get_ports {bitmap_rsp_valid bitmap_rsp_word* bitmap_rsp_error bitmap_req_credit}]
set bitmap_outputs [get_ports {bitmap_req_valid bitmap_req_write bitmap_req_page* bitmap_req_word* bitmap_rsp_credit}]
set_input_delay {*}$outside -max $budget $bitmap_inputs
set_input_delay {*}$outside -min 0 $bitmap_inputs
set_output_delay {*}$outside -max $budget $bitmap_outputs
set_output_delay {*}$outside -min 0 $bitmap_outputs

# CONFIGURATION, REKEY AND RESET
set control_inputs [get_ports {rst_n cfg_hash_key* cfg_boot_nonce* rekey_hold rekey_key_id*}]
set control_outputs [get_ports {slice_ready rekey_clear err_line_mac}]
set_input_delay {*}$outside -max $budget $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max $budget $control_outputs
set_output_delay {*}$outside -min 0 $control_outputs

# MEMORY BIST
set bist_inputs [get_ports {mbist_start}]
set bist_outputs [get_ports {mbist_busy mbist_fail*}]
set_input_delay {*}$outside -max $budget $bist_inputs
set_input_delay {*}$outside -min 0 $bist_inputs
set_output_delay {*}$outside -max $budget $bist_outputs
set_output_delay {*}$outside -min 0 $bist_outputs

# SCAN
# The chains only shift with scan_en held at 1, which this mode excludes, so the scan ports carry no
# functional path. The scan inputs keep their hold check, so that the layout, which leaves scan_en
# free, repairs it for the shift mode.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
