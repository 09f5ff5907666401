# SLEW AND LOAD ON GLOBAL ROUTES
# Timing repair on global routes is left out at the top, but slew and load limits are still repaired
# on the routes' parasitics, as the stock step would. Without it, 649 pins broke the slew limit
# after routing.
if {[info exists ::env(PNR_ROUTE_SETTINGS_TCL)]} {
  source $::env(PNR_ROUTE_SETTINGS_TCL)
}
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
