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
# and clock gates come only from the layout scripts and the RTL's own wrappers, so the layout may
# size scan flops. It gets its list on make's command line, because the platform overwrites any
# DONT_USE_CELLS of a design.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*
LAYOUT_DONT_USE = $(filter-out SDF*,$(DONT_USE))

SLICE_MACROS = fakeram7_64x256 fakeram_256x64 fakeram7_256x34
TOP_MACROS = fakeram_256x128 fakeram7_128x64

# CONTENT STAMPS
# Each stage depends on a stamp that lists the sha256 of its inputs and the settings it runs with.
# The stamp is rewritten only when that list changes, so a touched file or a fresh checkout of the
# same content redoes nothing, and any change of content redoes the stage. Paths are kept relative
# to the checkout and the build folder, settings included, so the checkout's place does not count.
stamp = $(FLOW_BUILD)/stamps/$(1).sha256

# stamp_rule NAME FILES SETTINGS
define stamp_rule
$(call stamp,$(1)): $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@echo '$(strip $(3))' >> $$@.new
	@sed -i -e 's|$(FLOW_BUILD)/||g' -e 's|$(FLOW_ROOT)/||g' $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# LAYOUT FLOW
# level_results LEVEL [VARIANT]
level_results = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/$(or $(2),base)
# A level counts as placed after detailed placement and one round of timing repair.
placed_db = 3_6_place_repair_timing.odb
PLACED_DB = $(call placed_db,mee_slice)

# orfs_start LEVEL SDC [LAYOUT_SDC]
# The flow starts afresh from our netlist and constraints, handed in as its synthesis results.
define orfs_start
rm -rf $(FLOW_BUILD)/$(1)/orfs
mkdir -p $(call level_results,$(1))
cp $(FLOW_BUILD)/$(1)/synth.v $(call level_results,$(1))/1_2_yosys.v
cat $(firstword $(2)) $(FLOW_ROOT)/constraints/scan_free.sdc $(wordlist 2,9,$(2)) > $(call level_results,$(1))/1_2_yosys.sdc
endef

# orfs_make LEVEL TARGET
# -o keeps the handed-in synthesis results as they are.
orfs_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)/orfs $(ORFS_TOOL_VARS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' \
  -o $(call level_results,$(1))/1_2_yosys.v -o $(call level_results,$(1))/1_2_yosys.sdc $(2)

# write_def LEVEL DB DEF [VARIANT]
write_def = LAYOUT_DB=$(call level_results,$(1),$(4))/$(2) LAYOUT_DEF=$(3) $(pnr_command) $(FLOW_ROOT)/flow/scripts/write_def.tcl \
  > $(basename $(3)).log 2>&1

# ROUTED ECO
# The ECO runs as a flow variant of its own. Its script reads the level's routed database and writes
# the filled database, from which the stock final report extracts and writes 6_final.* and the GDS
# merge builds 6_final.gds with the level's other GDS.
ECO_VARIANT = eco
ECO_SCRIPT = $(FLOW_ROOT)/flow/scripts/eco_repair.tcl

# eco_make LEVEL TARGETS
eco_make = $(call orfs_make,$(1),FLOW_VARIANT=$(ECO_VARIANT) ECO_INPUT_DB=$(call level_results,$(1))/6_final.odb \
  ECO_SDC=$(call level_results,$(1))/1_2_yosys.sdc \
  ECO_SPEF_SLOW=$(call level_results,$(1))/6_final.spef ECO_SPEF_FAST=$(call level_results,$(1))/6_final.spef $(2))

# eco_stage LEVEL
define eco_stage
rm -rf $(foreach folder,logs objects reports results,$(FLOW_BUILD)/$(1)/orfs/$(folder)/asap7/$(1)/$(ECO_VARIANT))
$(call eco_make,$(1),run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco)
cp $(call level_results,$(1),$(ECO_VARIANT))/6_1_fill.sdc $(call level_results,$(1),$(ECO_VARIANT))/6_final.sdc
$(call eco_make,$(1),do-6_report do-gds)
endef

# picture LEVEL STAGE LEFS
picture = LAYOUT_DEF=$(FLOW_BUILD)/$(1)/$(2).def LAYOUT_LEFS="$(3)" \
  LAYOUT_PICTURE=$(FLOW_BUILD)/$(1)/$(2).png QT_QPA_PLATFORM=offscreen \
  openroad -exit -no_init $(FLOW_ROOT)/flow/scripts/save_picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1

# placed_timing LEVEL LIBS SDC
placed_timing = TIMING_LIBS="$(2)" LAYOUT_DB=$(call level_results,$(1))/$(call placed_db,$(1)) TIMING_SDC=$(3) PLATFORM_DIR=$(ASAP7_DIR) \
  $(pnr_command) $(FLOW_ROOT)/flow/scripts/report_placed_timing.tcl > $(FLOW_BUILD)/$(1)/placed_timing.txt 2>&1

SYNTH_INPUTS = $(RTL_SOURCES) $(FLOW_ROOT)/tools/synth.tcl $(FLOW_ROOT)/tools/tools.mk
LAYOUT_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/scripts/,dont_use.tcl pin_rows.tcl scan_swap.tcl scan_stitch.tcl post_cts.tcl write_def.tcl) \
  $(FLOW_ROOT)/tools/pnr_settings.tcl $(FLOW_ROOT)/tools/pnr_tree_settings.tcl
LAYOUT_SETTINGS = $(ORFS_TOOL_VARS) $(LAYOUT_DONT_USE) $(call placed_db,mee_slice) $(call placed_db,mee_top)

.PHONY: synth-mee_slice floorplan-mee_slice place-mee_slice final-mee_slice views-mee_slice \
  synth-mee_top floorplan-mee_top place-mee_top final-mee_top check-floorplan equiv-synth-mee_slice equiv-synth-mee_top \
  bumps check-bumps

# SLICE
SLICE_BUILD = $(FLOW_BUILD)/mee_slice
SLICE_RESULTS = $(call level_results,mee_slice)
SLICE_SDC = $(FLOW_ROOT)/constraints/mee_slice.func.sdc
SLICE_LIBS = $(call std_libs,SS) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib)
SLICE_LEFS = $(STD_LEFS) $(SLICE_MACROS:%=$(ASAP7_DIR)/lef/%.lef)

$(eval $(call stamp_rule,synth-mee_slice,$(SYNTH_INPUTS) $(SLICE_SDC),$(SLICE_LIBS) $(DONT_USE)))
$(SLICE_BUILD)/synth.v: $(call stamp,synth-mee_slice)
	rm -rf $(SLICE_BUILD)/synth
	mkdir -p $(SLICE_BUILD)/synth
	$(call synth_command,mee_slice,$(RTL_SOURCES),$(SLICE_SDC),$(SLICE_LIBS),$(SLICE_LEFS),,$(SLICE_BUILD)/synth,$@,$(DONT_USE)) > $(SLICE_BUILD)/synth/synth.log 2>&1

synth-mee_slice: $(SLICE_BUILD)/synth.v

equiv-synth-mee_slice: $(SLICE_BUILD)/synth.v
	$(call equiv_command,mee_slice,$(RTL_SOURCES),$<,$(SLICE_LIBS),$(SLICE_BUILD)/equiv_synth,$(SLICE_BUILD)/synth/stages,clk,)

SLICE_LAYOUT_INPUTS = $(SLICE_BUILD)/synth.v $(SLICE_SDC) $(FLOW_ROOT)/constraints/scan_free.sdc $(FLOW_ROOT)/flow/mee_slice/config.mk \
  $(FLOW_ROOT)/flow/mee_slice/route.mk \
  $(LAYOUT_SCRIPTS) $(addprefix $(FLOW_ROOT)/flow/scripts/mee_slice_,pins.tcl macros.tcl pdn.tcl)
$(eval $(call stamp_rule,layout-mee_slice,$(SLICE_LAYOUT_INPUTS),$(LAYOUT_SETTINGS)))

$(SLICE_BUILD)/floorplan.def: $(call stamp,layout-mee_slice)
	$(call orfs_start,mee_slice,$(SLICE_SDC))
	$(call orfs_make,mee_slice,floorplan)
	$(call write_def,mee_slice,2_floorplan.odb,$@)

floorplan-mee_slice: $(SLICE_BUILD)/floorplan.def

# Placement goes on from the floorplan's results.
$(SLICE_BUILD)/placed.def: $(SLICE_BUILD)/floorplan.def
	$(call orfs_make,mee_slice,place_repair_timing)
	$(call write_def,mee_slice,$(PLACED_DB),$@)

$(SLICE_BUILD)/placed.png: $(SLICE_BUILD)/placed.def
	$(call picture,mee_slice,placed,$(SLICE_LEFS))

$(SLICE_BUILD)/placed_timing.txt: $(SLICE_BUILD)/placed.def $(FLOW_ROOT)/flow/scripts/report_placed_timing.tcl
	$(call placed_timing,mee_slice,$(SLICE_LIBS),$(SLICE_SDC))

place-mee_slice: $(SLICE_BUILD)/placed.png $(SLICE_BUILD)/placed_timing.txt

# The clock tree, routing and the final stage start from the repaired placement, which the flow's
# own chain would skip, so it is copied over the flow's placement result first.
SLICE_FINAL_INPUTS = $(SLICE_BUILD)/placed.def $(FLOW_ROOT)/flow/mee_slice/route.mk \
  $(addprefix $(FLOW_ROOT)/flow/scripts/,pre_cts.tcl post_cts.tcl groute_layers.tcl)
$(eval $(call stamp_rule,final-mee_slice,$(SLICE_FINAL_INPUTS),$(LAYOUT_SETTINGS)))

$(SLICE_BUILD)/final.def: $(call stamp,final-mee_slice)
	cp $(SLICE_RESULTS)/$(PLACED_DB) $(SLICE_RESULTS)/3_place.odb
	rm -f $(SLICE_RESULTS)/4_* $(SLICE_RESULTS)/5_* $(SLICE_RESULTS)/6_*
	$(call orfs_make,mee_slice,finish)
	$(call write_def,mee_slice,6_final.odb,$@)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_BUILD)/final.gds

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def

$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.def
	$(call picture,mee_slice,final,$(SLICE_LEFS))

# routed_timing LEVEL LIBS SDC [VARIANT]
routed_timing = TIMING_LIBS="$(2)" LAYOUT_DB=$(call level_results,$(1),$(4))/6_final.odb TIMING_SDC=$(3) \
  TIMING_SPEF=$(call level_results,$(1),$(4))/6_final.spef $(pnr_command) $(FLOW_ROOT)/flow/scripts/report_routed.tcl

$(SLICE_BUILD)/routed_slow.txt: $(SLICE_BUILD)/final.def $(FLOW_ROOT)/flow/scripts/report_routed.tcl
	$(call routed_timing,mee_slice,$(SLICE_LIBS),$(SLICE_SDC)) > $@ 2>&1

$(SLICE_BUILD)/routed_fast.txt: $(SLICE_BUILD)/final.def $(FLOW_ROOT)/flow/scripts/report_routed.tcl
	$(call routed_timing,mee_slice,$(call std_libs,FF) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib),$(SLICE_SDC)) > $@ 2>&1

final-mee_slice: $(SLICE_BUILD)/final.png $(SLICE_BUILD)/routed_slow.txt $(SLICE_BUILD)/routed_fast.txt

# The top reads the slice as a hard macro, by an abstract and timing views of its routed layout.
SLICE_VIEWS = $(SLICE_BUILD)/views
view_command = VIEW_DB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef VIEW_SDC=$(SLICE_SDC) \
  VIEW_NAME=mee_slice_$(1) PLATFORM_DIR=$(ASAP7_DIR) $(pnr_command) $(FLOW_ROOT)/flow/scripts/write_views.tcl

$(eval $(call stamp_rule,views-mee_slice,$(SLICE_BUILD)/final.def $(SLICE_SDC) $(FLOW_ROOT)/flow/scripts/write_views.tcl,))
$(SLICE_VIEWS)/mee_slice.lef: $(call stamp,views-mee_slice)
	mkdir -p $(SLICE_VIEWS)
	VIEW_LIBS="$(SLICE_LIBS)" VIEW_LIB=$(SLICE_VIEWS)/mee_slice_slow.lib \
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
TOP_LIBS = $(call std_libs,SS) $(TOP_MACROS:%=$(ASAP7_LIBS)/%.lib)
TOP_LEFS = $(STD_LEFS) $(SLICE_VIEWS)/mee_slice.lef $(TOP_MACROS:%=$(ASAP7_DIR)/lef/%.lef)

$(eval $(call stamp_rule,synth-mee_top,$(SYNTH_INPUTS) $(TOP_SDC),$(TOP_LIBS) $(DONT_USE)))
$(TOP_BUILD)/synth.v: $(call stamp,synth-mee_top)
	rm -rf $(TOP_BUILD)/synth
	mkdir -p $(TOP_BUILD)/synth
	$(call synth_command,mee_top,$(RTL_SOURCES),$(TOP_SDC),$(TOP_LIBS),$(STD_LEFS) $(TOP_MACROS:%=$(ASAP7_DIR)/lef/%.lef),mee_slice,$(TOP_BUILD)/synth,$@,$(DONT_USE)) > $(TOP_BUILD)/synth/synth.log 2>&1

synth-mee_top: $(TOP_BUILD)/synth.v

# The slice stays a black box, compared at its pins.
equiv-synth-mee_top: $(TOP_BUILD)/synth.v
	$(call equiv_command,mee_top,$(RTL_SOURCES),$<,$(TOP_LIBS),$(TOP_BUILD)/equiv_synth,$(TOP_BUILD)/synth/stages,clk ring_clk tck,mee_slice)

TOP_LAYOUT_INPUTS = $(TOP_BUILD)/synth.v $(TOP_SDC) $(FLOW_ROOT)/constraints/scan_free.sdc $(FLOW_ROOT)/constraints/mee_top.layout.sdc $(FLOW_ROOT)/flow/mee_top/config.mk \
  $(FLOW_ROOT)/flow/mee_top/route.mk \
  $(SLICE_VIEWS)/mee_slice.lef $(SLICE_VIEWS)/mee_slice_slow.lib $(SLICE_VIEWS)/mee_slice_fast.lib \
  $(LAYOUT_SCRIPTS) $(addprefix $(FLOW_ROOT)/flow/scripts/mee_top_,pins.tcl macros.tcl pdn.tcl bumps.tcl scan.tcl pin_order.tcl port_mouth.tcl port_buffers.tcl groute.tcl groute_repair.tcl) $(FLOW_ROOT)/flow/scripts/bump_sites.tcl \
  $(FLOW_ROOT)/tools/pnr_route_settings.tcl
$(eval $(call stamp_rule,layout-mee_top,$(TOP_LAYOUT_INPUTS),$(LAYOUT_SETTINGS)))

$(SLICE_VIEWS)/mee_slice_slow.lib $(SLICE_VIEWS)/mee_slice_fast.lib: $(SLICE_VIEWS)/mee_slice.lef

$(TOP_BUILD)/floorplan.def: $(call stamp,layout-mee_top)
	$(call orfs_start,mee_top,$(TOP_SDC) $(FLOW_ROOT)/constraints/mee_top.layout.sdc)
	$(call orfs_make,mee_top,floorplan)
	$(call write_def,mee_top,2_floorplan.odb,$@)

$(TOP_BUILD)/floorplan.png: $(TOP_BUILD)/floorplan.def
	$(call picture,mee_top,floorplan,$(TOP_LEFS))

floorplan-mee_top: $(TOP_BUILD)/floorplan.png

# SIGN-OFF FEED POINTS
# The top's grid step writes one feed point a bump, on M9, from the outline. Sign-off reads the
# committed copy in signoff/, and check-bumps fails when it no longer matches the floorplan.
BUMPS_TOML = $(FLOW_ROOT)/signoff/mee_top.bumps.toml
$(TOP_BUILD)/bumps.toml: $(TOP_BUILD)/floorplan.def
	{ echo "# Generated by 'make bumps' from flow/scripts/bump_sites.tcl on the top's floorplan. Do not edit."; \
	  echo "[power]"; cat $(TOP_RESULTS)/bump_sources.toml; } > $@

bumps: $(TOP_BUILD)/bumps.toml
	cp $< $(BUMPS_TOML)

check-bumps: $(TOP_BUILD)/bumps.toml
	@cmp -s $< $(BUMPS_TOML) || { echo "check-bumps: $(BUMPS_TOML) does not match the floorplan's bump sites (make bumps)"; exit 1; }
	@echo "check-bumps: $(BUMPS_TOML) matches the floorplan"

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/floorplan.def
	$(call orfs_make,mee_top,place_repair_timing)
	$(call write_def,mee_top,$(call placed_db,mee_top),$@)

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def
	$(call picture,mee_top,placed,$(TOP_LEFS))

$(TOP_BUILD)/placed_timing.txt: $(TOP_BUILD)/placed.def $(FLOW_ROOT)/flow/scripts/report_placed_timing.tcl
	$(call placed_timing,mee_top,$(TOP_LIBS) $(SLICE_VIEWS)/mee_slice_slow.lib,$(TOP_SDC))

place-mee_top: $(TOP_BUILD)/placed.png $(TOP_BUILD)/placed_timing.txt

TOP_FINAL_INPUTS = $(TOP_BUILD)/placed.def $(FLOW_ROOT)/flow/mee_top/route.mk $(SLICE_BUILD)/final.gds \
  $(addprefix $(FLOW_ROOT)/flow/scripts/,pre_cts.tcl post_cts.tcl upper_layer_rc.tcl mee_top_groute.tcl mee_top_groute_repair.tcl) \
  $(FLOW_ROOT)/tools/pnr_route_settings.tcl
$(eval $(call stamp_rule,final-mee_top,$(TOP_FINAL_INPUTS),$(LAYOUT_SETTINGS)))

$(TOP_RESULTS)/6_final.odb: $(call stamp,final-mee_top)
	cp $(TOP_RESULTS)/$(call placed_db,mee_top) $(TOP_RESULTS)/3_place.odb
	rm -f $(TOP_RESULTS)/4_* $(TOP_RESULTS)/5_* $(TOP_RESULTS)/6_*
	$(call orfs_make,mee_top,finish)

# The last setup, hold and slew misses are repaired on the routed database, and the ECO's result is
# the top's final layout.
TOP_ECO_RESULTS = $(call level_results,mee_top,$(ECO_VARIANT))
TOP_ECO_INPUTS = $(ECO_SCRIPT) $(FLOW_ROOT)/flow/mee_top/config.mk $(FLOW_ROOT)/flow/mee_top/route.mk \
  $(FLOW_ROOT)/flow/scripts/upper_layer_rc.tcl $(FLOW_ROOT)/tools/tools.mk $(FLOW_ROOT)/tools/pnr_tree_settings.tcl \
  $(FLOW_ROOT)/tools/pnr_route_settings.tcl
$(eval $(call stamp_rule,eco-mee_top,$(TOP_ECO_INPUTS),$(LAYOUT_SETTINGS) $(ECO_VARIANT)))

$(TOP_BUILD)/final.def: $(call stamp,eco-mee_top) $(TOP_RESULTS)/6_final.odb
	$(call eco_stage,mee_top)
	$(call write_def,mee_top,6_final.odb,$@,$(ECO_VARIANT))
	cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def
	$(call picture,mee_top,final,$(TOP_LEFS))

TOP_TIMING_LIBS = $(SLICE_VIEWS)/mee_slice_$(1).lib $(TOP_MACROS:%=$(ASAP7_LIBS)/%.lib)
$(TOP_BUILD)/routed_slow.txt: $(TOP_BUILD)/final.def $(FLOW_ROOT)/flow/scripts/report_routed.tcl
	$(call routed_timing,mee_top,$(call std_libs,SS) $(call TOP_TIMING_LIBS,slow),$(TOP_SDC),$(ECO_VARIANT)) > $@ 2>&1

$(TOP_BUILD)/routed_fast.txt: $(TOP_BUILD)/final.def $(FLOW_ROOT)/flow/scripts/report_routed.tcl
	$(call routed_timing,mee_top,$(call std_libs,FF) $(call TOP_TIMING_LIBS,fast),$(TOP_SDC),$(ECO_VARIANT)) > $@ 2>&1

final-mee_top: $(TOP_BUILD)/final.png $(TOP_BUILD)/routed_slow.txt $(TOP_BUILD)/routed_fast.txt

# CHECK
# Holds each placed level and its flow settings to the floorplan and scan targets.
# check_command LEVEL
check_command = LEVEL=$(1) LAYOUT_DB=$(call level_results,$(1))/$(call placed_db,$(1)) FLOW_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk \
  $(pnr_command) $(FLOW_ROOT)/scripts/check_floorplan.tcl

check-floorplan: $(SLICE_BUILD)/placed.def $(TOP_BUILD)/placed.def
	$(call check_command,mee_slice)
	$(call check_command,mee_top)
