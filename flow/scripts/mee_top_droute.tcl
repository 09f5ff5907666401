# FURTHER DETAILED ROUTE CALLS
# The router stops once its violation count no longer falls, which on the top's pin-dense port
# clusters can leave a few dozen violations. A further call starts from the wires it left.
set calls 0
while {[detailed_route_num_drvs] > 0 && $calls < 2} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1
  incr calls
}
