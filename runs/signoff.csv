name,figure,value
mee_slice,bench_cold_read_lines_per_kcycle,343
mee_slice,bench_dram_read_return_cycles,15
mee_slice,bench_fetched_run_cycles,1012
mee_slice,bench_known_zero_read_cycles,10
mee_slice,bench_lines_per_kcycle,500
mee_slice,bench_read_lines_per_kcycle,500
mee_slice,cell_area_um2,17941.6
mee_slice,core_area_um2,35159
mee_slice,die_area_um2,35990.4
mee_slice,excepted_endpoints,32
mee_slice,exceptions,10
mee_slice,hold_slack_ns,0.005892
mee_slice,period_ns,0.714
mee_slice,power_mw,94.8949
mee_slice,setup_slack_ns,0.014984
mee_slice,synth_cells,116901
mee_slice,timed_endpoints,91078
mee_slice,wire_length_um,1.02681e+06
