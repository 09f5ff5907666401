# CLOCK TREE
# The SRAM clock pins go on the register tree. Repair waits for the tree, because the port budgets
# count from the mean clock arrival, which only the built tree gives.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/scripts/post_cts.tcl

# REPAIR MARGINS
# Hold inside a slice reads a few picoseconds worse in flat timing at the top than alone, and
# routing took 10 ps off the input ports' hold at FF in route-5.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15
# Timing repair removed an input port's buffer in route-3, and sign-off wants one at every port.
export SKIP_BUFFER_REMOVAL = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/groute_layers.tcl

# FINISH
# The kit's SRAMs come as abstracts without layout.
export GDS_ALLOW_EMPTY = fakeram.*
