# DESIGN
export DESIGN_NAME = mee_slice
export DESIGN_NICKNAME = mee_slice
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export VERILOG_FILES = $(FLOW_BUILD)/mee_slice/synth.v
export SDC_FILE = $(FLOW_ROOT)/constraints/mee_slice.func.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The first synthesis gave 13,710 um2 of standard cells and 5,267 um2 of macros, 62% of a 214.38 x
# 143.10 um core. Scan flops, taps, repair and the clock tree took that core to 71%, and its global
# route overflowed on M2 and M4, so the core is sized for 62% after the clock tree: 229.662 x 153.09 um
# (1.5:1), on whole sites and rows, with 1.08 um around it.
export DIE_AREA = 0 0 231.822 155.25
export CORE_AREA = 1.08 1.08 230.742 154.17
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/dont_use.tcl
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/scripts/mee_slice_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scripts/scan_swap.tcl
export SCAN_EXCLUDE =
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/scripts/mee_slice_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_ROOT)/flow/scripts/mee_slice_pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M5

# PLACEMENT
# Cells fill 55% of the free rows. At a target of 0.68 the logic under the host pins packed to it and
# global route overflowed there, so the target stays near the mean.
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = {clk 8 0}
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_ROOT)/flow/scripts/dont_use.tcl
export TNS_END_PERCENT = 100

# CLOCK TREE, ROUTING AND FINISH
include $(FLOW_ROOT)/flow/mee_slice/route.mk
