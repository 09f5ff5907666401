# DESIGN
export DESIGN_NAME = mee_top
export DESIGN_NICKNAME = mee_top
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export VERILOG_FILES = $(FLOW_BUILD)/mee_top/synth.v
export SDC_FILE = $(FLOW_ROOT)/constraints/mee_top.func.sdc

# MACROS
# The slice's views come from its own placed layout, one Liberty file a corner.
SLICE_VIEWS = $(FLOW_BUILD)/mee_slice/views
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/mee_slice.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/mee_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(SLICE_VIEWS)/mee_slice_fast.lib

# FLOORPLAN
# Slices of 231.822 x 155.25 um with 2.16 um edges, an 11.952 um channel and a 213.03 um spine give a
# die of 583.632 x 527.85 um (1.106:1), with 51.84 um of empty die beside each row of slices. The
# spine is 121 um taller than the node cache needs, because its horizontal layers carry the links of
# all four slices and the node cache buses toward the middle. At 178.47 um the top's global route
# ended 30,362 tracks over and the detailed router stopped short of closing (runs/top-11.rst).
export DIE_AREA = 0 0 583.632 527.85
export CORE_AREA = 2.16 2.16 581.472 525.69
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE = u_reset_ctrl.* *_sync.*
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_pdn.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_bumps.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.70
# Four sites of room beside every cell spread the middle of the spine, where the links meet, and
# one is kept through legalisation. With none the merge's collect-slot flops abutted in groups of
# up to 587 cells in a 24 um square. With two the steer's side pool and the tree's write-back path
# left end-of-line and short markers on M2 and M4 that the detailed router could not clear, and
# with three the merge's third write slot a slice took global route to 37,823 tracks over, where
# it stopped (runs/top-10.rst).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 4
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_scan.tcl
export SCAN_CHAINS = {clk 6 32} {ring_clk 1 38} {tck 1 39}
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/mee_top_port_buffers.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE, ROUTING AND FINISH
include $(FLOW_ROOT)/flow/mee_top/route.mk
