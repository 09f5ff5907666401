# PLACED TIMING
# Setup at the slow corner with placement parasitics and ideal clocks, as the level stands before its
# clock tree.
foreach library $::env(TIMING_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_DB)
read_sdc $::env(TIMING_SDC)
# The layout tool's settings from the tree on, so that placed slack reads on the same plain tables
# as every later stage.
if {[info exists ::env(PNR_TREE_SETTINGS_TCL)]} {
  source $::env(PNR_TREE_SETTINGS_TCL)
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
report_checks -path_delay max -format end -group_path_count 200 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
