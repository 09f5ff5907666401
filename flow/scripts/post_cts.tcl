# Port budgets count from the mean clock arrival at the registers, which the constraints measure only
# once the tree stands, so they are read again before the repair that the stock step would do.
set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
