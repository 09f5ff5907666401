# CLOCK TREE
# The SRAM clock pins go on the register tree. The slices stay on it and are balanced by the
# insertion delay that their views give. Repair waits for the tree, because the port budgets count
# from the mean clock arrival, which only the built tree gives.
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/scripts/post_cts.tcl
# Only the root nets get the wider rule. The tree's upper levels cross the middle of the spine on M4
# and M6, where the global route runs short of horizontal tracks.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr root_only

# REPAIR MARGINS
export SETUP_SLACK_MARGIN = 10
# Every scan input at the top missed hold by a few picoseconds after the tree, so a 10 ps margin
# bought a buffer on nearly every chain link (12,660 after the tree in top-4, against about 4,200 at
# 3 ps on the same tree). The remaining misses are left to the routed ECO stage.
export HOLD_SLACK_MARGIN = 4
# Timing repair removed an input port's buffer in route-3, and sign-off wants one at every port.
export SKIP_BUFFER_REMOVAL = 1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_groute.tcl
# Timing repair on global routes is left out at the top. In top-4 it added 9,837 hold buffers and
# took the overflow from 21,849 to 95,401 tracks. Slew and load are still repaired there.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_groute_repair.tcl
export PNR_ROUTE_SETTINGS_TCL = $(FLOW_ROOT)/tools/pnr_route_settings.tcl

# FINISH
# The kit's SRAMs come as abstracts without layout. The slices' own GDS is merged in. M8 and M9 get
# the extraction rules' resistance, which the platform leaves out, before the final report.
export GDS_ALLOW_EMPTY = fakeram.*
export ADDITIONAL_GDS = $(FLOW_BUILD)/mee_slice/final.gds
export PRE_FINAL_REPORT_TCL = $(FLOW_ROOT)/flow/scripts/upper_layer_rc.tcl

# ROUTED ECO
# On top-9, sign-off read setup 5 ps and hold at SS 5 ps worse than the flow's own extraction, so the
# ECO keeps 10 ps of setup and 5 ps of hold in hand. Sign-off also counted 197 pins over the slew
# limit where the flow counted 133, so a tenth of each slew and load limit is kept too.
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 5
export ECO_SLEW_MARGIN = 10
export ECO_CAP_MARGIN = 10
# Setup repair is left out at the top. On top-9 it added 8,431 buffers and resized 22,808 cells, and
# the detailed router still stood at 4,808 violations after 37 minutes (runs/eco-1.rst).
export ECO_REPAIRS = design hold
