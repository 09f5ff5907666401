# LAYOUT FLOW
# Included by the top Makefile. Results go under $(FLOW_BUILD)/LEVEL: synth/ holds the netlist,
# orfs/ the layout flow's own results and views/ a level's abstract. The netlist (synth.v), the placed
# DEF (placed.def), its picture and its timing report sit at the top of the folder.
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(FLOW_ROOT)/build
export FLOW_ROOT FLOW_BUILD FLOW_HOME
include $(FLOW_ROOT)/tools/tools.mk

RTL_SOURCES := $(FLOW_ROOT)/rtl/mee_pkg.sv $(filter-out $(FLOW_ROOT)/rtl/mee_pkg.sv,$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))

# LIBRARIES
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIBS = $(ASAP7_DIR)/lib/NLDM
THRESHOLDS = R L SL
# std_libs CORNER (SS, TT or FF)
std_libs = $(foreach vt,$(THRESHOLDS), \
  $(ASAP7_LIBS)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(ASAP7_LIBS)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib \
  $(ASAP7_LIBS)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)
STD_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,$(THRESHOLDS),$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Small and fractional drives crowd the pins, and flops without a scan twin are barred. Scan flops
# and clock gates come only from the layout scripts and the RTL's own wrappers.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

SLICE_MACROS = fakeram7_64x256 fakeram_256x64 fakeram7_256x34
TOP_MACROS = fakeram_256x128 fakeram7_128x64

# level_results LEVEL
level_results = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base
# A level counts as placed after detailed placement and one round of timing repair.
PLACED_DB = 3_6_place_repair_timing.odb

# orfs_make LEVEL TARGET
# The netlist and constraints are handed in as the flow's synthesis results, which -o keeps as they
# are. Since -o also hides their changes from the later stages, a new netlist or SDC clears those.
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/orfs $(ORFS_TOOL_VARS) \
  -o $(call level_results,$(1))/1_2_yosys.v -o $(call level_results,$(1))/1_2_yosys.sdc $(2)

# picture LEVEL STAGE LEFS
picture = LAYOUT_DEF=$(FLOW_BUILD)/$(1)/$(2).def LAYOUT_LEFS="$(3)" \
  LAYOUT_PICTURE=$(FLOW_BUILD)/$(1)/$(2).png QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init $(FLOW_ROOT)/flow/scripts/save_picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1

# placed_timing LEVEL LIBS SDC
placed_timing = TIMING_LIBS="$(2)" LAYOUT_DB=$(call level_results,$(1))/$(PLACED_DB) TIMING_SDC=$(3) PLATFORM_DIR=$(ASAP7_DIR) \
  $(pnr_command) $(FLOW_ROOT)/flow/scripts/report_placed_timing.tcl > $(FLOW_BUILD)/$(1)/placed_timing.txt 2>&1

.PHONY: synth-mee_slice floorplan-mee_slice place-mee_slice views-mee_slice synth-mee_top floorplan-mee_top place-mee_top check-floorplan \
  equiv-synth-mee_slice equiv-synth-mee_top

# SLICE
SLICE_BUILD = $(FLOW_BUILD)/mee_slice
SLICE_RESULTS = $(call level_results,mee_slice)
SLICE_SDC = $(FLOW_ROOT)/constraints/mee_slice.func.sdc

$(SLICE_BUILD)/synth.v: $(RTL_SOURCES) $(SLICE_SDC) $(FLOW_ROOT)/tools/synth.tcl
	rm -rf $(SLICE_BUILD)/synth
	mkdir -p $(SLICE_BUILD)/synth
	$(call synth_command,mee_slice,$(RTL_SOURCES),$(SLICE_SDC),$(call std_libs,SS) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib),$(STD_LEFS) $(SLICE_MACROS:%=$(ASAP7_DIR)/lef/%.lef),,$(SLICE_BUILD)/synth,$@,$(SYNTH_DONT_USE)) > $(SLICE_BUILD)/synth/synth.log 2>&1

synth-mee_slice: $(SLICE_BUILD)/synth.v

equiv-synth-mee_slice: $(SLICE_BUILD)/synth.v
	$(call equiv_command,mee_slice,$(RTL_SOURCES),$<,$(call std_libs,SS) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib),$(SLICE_BUILD)/equiv_synth,$(SLICE_BUILD)/synth/stages)

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_BUILD)/synth.v
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-6]_*
	cp $< $@

$(SLICE_RESULTS)/1_2_yosys.sdc: $(SLICE_SDC) $(FLOW_ROOT)/constraints/scan_free.sdc
	mkdir -p $(SLICE_RESULTS)
	rm -f $(SLICE_RESULTS)/1_synth.* $(SLICE_RESULTS)/[2-6]_*
	cat $^ > $@

floorplan-mee_slice: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call orfs_make,mee_slice,floorplan)

$(SLICE_BUILD)/placed.def: $(SLICE_RESULTS)/1_2_yosys.v $(SLICE_RESULTS)/1_2_yosys.sdc
	$(call orfs_make,mee_slice,place_repair_timing)
	LAYOUT_DB=$(SLICE_RESULTS)/$(PLACED_DB) LAYOUT_DEF=$@ $(pnr_command) $(FLOW_ROOT)/flow/scripts/write_def.tcl > $(SLICE_BUILD)/write_def.log 2>&1

place-mee_slice: $(SLICE_BUILD)/placed.def
	$(call picture,mee_slice,placed,$(STD_LEFS) $(SLICE_MACROS:%=$(ASAP7_DIR)/lef/%.lef))
	$(call placed_timing,mee_slice,$(call std_libs,SS) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib),$(SLICE_SDC))

# The top reads the slice as a hard macro, by an abstract and timing views of its placed layout.
SLICE_VIEWS = $(SLICE_BUILD)/views
view_command = VIEW_DB=$(SLICE_RESULTS)/$(PLACED_DB) VIEW_SDC=$(SLICE_SDC) VIEW_NAME=mee_slice_$(1) \
  PLATFORM_DIR=$(ASAP7_DIR) $(pnr_command) $(FLOW_ROOT)/flow/scripts/write_views.tcl

$(SLICE_VIEWS)/mee_slice.lef: $(SLICE_BUILD)/placed.def
	mkdir -p $(SLICE_VIEWS)
	VIEW_LIBS="$(call std_libs,SS) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib)" VIEW_LIB=$(SLICE_VIEWS)/mee_slice_slow.lib \
	  VIEW_LEF=$@ $(call view_command,slow) > $(SLICE_VIEWS)/slow.log 2>&1
	VIEW_LIBS="$(call std_libs,TT) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib)" VIEW_LIB=$(SLICE_VIEWS)/mee_slice_typical.lib \
	  $(call view_command,typical) > $(SLICE_VIEWS)/typical.log 2>&1
	VIEW_LIBS="$(call std_libs,FF) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib)" VIEW_LIB=$(SLICE_VIEWS)/mee_slice_fast.lib \
	  $(call view_command,fast) > $(SLICE_VIEWS)/fast.log 2>&1

views-mee_slice: $(SLICE_VIEWS)/mee_slice.lef

# TOP
TOP_BUILD = $(FLOW_BUILD)/mee_top
TOP_RESULTS = $(call level_results,mee_top)
TOP_SDC = $(FLOW_ROOT)/constraints/mee_top.func.sdc

$(TOP_BUILD)/synth.v: $(RTL_SOURCES) $(TOP_SDC) $(FLOW_ROOT)/tools/synth.tcl
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	$(call synth_command,mee_top,$(RTL_SOURCES),$(TOP_SDC),$(call std_libs,SS) $(TOP_MACROS:%=$(ASAP7_LIBS)/%.lib),$(STD_LEFS) $(TOP_MACROS:%=$(ASAP7_DIR)/lef/%.lef),mee_slice,$(TOP_BUILD)/synth,$@,$(SYNTH_DONT_USE)) > $(TOP_BUILD)/synth/synth.log 2>&1

synth-mee_top: $(TOP_BUILD)/synth.v

equiv-synth-mee_top: $(TOP_BUILD)/synth.v
	$(call equiv_command,mee_top,$(RTL_SOURCES),$<,$(call std_libs,SS) $(TOP_MACROS:%=$(ASAP7_LIBS)/%.lib),$(TOP_BUILD)/equiv_synth,$(TOP_BUILD)/synth/stages)

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.v
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cp $< $@

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC) $(FLOW_ROOT)/constraints/scan_free.sdc
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/1_synth.* $(TOP_RESULTS)/[2-6]_*
	cat $^ > $@

floorplan-mee_top: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(SLICE_VIEWS)/mee_slice.lef
	$(call orfs_make,mee_top,floorplan)
	LAYOUT_DB=$(TOP_RESULTS)/2_floorplan.odb LAYOUT_DEF=$(TOP_BUILD)/floorplan.def $(pnr_command) $(FLOW_ROOT)/flow/scripts/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1
	$(call picture,mee_top,floorplan,$(STD_LEFS) $(SLICE_VIEWS)/mee_slice.lef $(TOP_MACROS:%=$(ASAP7_DIR)/lef/%.lef))

$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(SLICE_VIEWS)/mee_slice.lef
	$(call orfs_make,mee_top,place_repair_timing)
	LAYOUT_DB=$(TOP_RESULTS)/$(PLACED_DB) LAYOUT_DEF=$@ $(pnr_command) $(FLOW_ROOT)/flow/scripts/write_def.tcl > $(TOP_BUILD)/write_def.log 2>&1

place-mee_top: $(TOP_BUILD)/placed.def
	$(call picture,mee_top,placed,$(STD_LEFS) $(SLICE_VIEWS)/mee_slice.lef $(TOP_MACROS:%=$(ASAP7_DIR)/lef/%.lef))
	$(call placed_timing,mee_top,$(call std_libs,SS) $(TOP_MACROS:%=$(ASAP7_LIBS)/%.lib) $(SLICE_VIEWS)/mee_slice_slow.lib,$(TOP_SDC))

# CHECK
# Holds each placed level and its flow settings to the floorplan and scan targets.
# check_command LEVEL
check_command = LEVEL=$(1) LAYOUT_DB=$(call level_results,$(1))/$(PLACED_DB) FLOW_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  $(pnr_command) $(FLOW_ROOT)/scripts/check_floorplan.tcl

check-floorplan:
	$(call check_command,mee_slice)
	$(call check_command,mee_top)
