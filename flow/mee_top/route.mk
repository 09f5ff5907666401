# CLOCK TREE
# The SRAM clock pins go on the register tree. The slices stay on it and are balanced by the
# insertion delay that their views give. Repair waits for the tree, because the port budgets count
# from the mean clock arrival, which only the built tree gives.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/scripts/post_cts.tcl

# REPAIR MARGINS
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10
# Timing repair removed an input port's buffer in route-3, and sign-off wants one at every port.
export SKIP_BUFFER_REMOVAL = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_groute.tcl

# FINISH
# The kit's SRAMs come as abstracts without layout. The slices' own GDS is merged in. M8 and M9 get
# the extraction rules' resistance, which the platform leaves out, before the final report.
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS = $(FLOW_BUILD)/mee_slice/final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/scripts/upper_layer_rc.tcl
