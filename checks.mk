ifndef pnr_command
$(error checks.mk needs flow.mk, included ahead of it)
endif

# INPUTS
# Netlists and parasitics come from the sign-off runs, layouts from the flow.
CHECKS_BUILD ?= $(FLOW_BUILD)/checks
SIGNOFF_OUT ?= $(FLOW_BUILD)/signoff
# A miss accepted for now is listed in the pending file as flat_setup_MODE, flat_hold_CORNER_MODE, slvt_LEVEL or
# outline_channel_mee_top.
PENDING ?= $(FLOW_ROOT)/signoff/pending

TOP_FINAL_NETLIST ?= $(SIGNOFF_OUT)/mee_top/layout/final.v
SLICE_FINAL_NETLIST ?= $(SIGNOFF_OUT)/mee_slice/layout/final.v
TOP_SPEF_SLOW ?= $(SIGNOFF_OUT)/mee_top/parasitics/SS.spef
TOP_SPEF_FAST ?= $(SIGNOFF_OUT)/mee_top/parasitics/FF.spef
SLICE_SPEF_SLOW ?= $(SIGNOFF_OUT)/mee_slice/parasitics/SS.spef
SLICE_SPEF_FAST ?= $(SIGNOFF_OUT)/mee_slice/parasitics/FF.spef
TOP_FINAL_DEF ?= $(FLOW_BUILD)/mee_top/final.def
SLICE_FINAL_DEF ?= $(FLOW_BUILD)/mee_slice/final.def
SLICE_SLOW_VIEW ?= $(SLICE_VIEWS)/mee_slice_slow.lib
SLICE_LEF_VIEW ?= $(SLICE_VIEWS)/mee_slice.lef

.PHONY: own-checks check-flat check-slvt check-clock check-outline
.NOTPARALLEL: check-flat

# Every check runs, and the target fails at the end if any did.
own-checks:
	@status=0; \
	for check in check-flat check-slvt check-clock check-outline; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# The inputs are checked in the recipes, not named as prerequisites, because the flow has rules for
# some of them and a check must never start a layout run.
# require FILES
require = for file in $(1); do test -r $$file || { echo "FAIL: $$file is missing"; exit 1; }; done

# FLAT TIMING
# One session a mode and corner: setup and hold at the slow corner, hold at the fast one.
FLAT_MODES = func shift bist
FLAT_REPORTS = $(foreach mode,$(FLAT_MODES),$(CHECKS_BUILD)/flat/$(mode).slow.txt $(CHECKS_BUILD)/flat/$(mode).fast.txt)
flat_libs = $(call std_libs,$(1)) $(SLICE_MACROS:%=$(ASAP7_LIBS)/%.lib) $(TOP_MACROS:%=$(ASAP7_LIBS)/%.lib)

# flat_session CORNER LIBRARY_CORNER TOP_SPEF SLICE_SPEF
define flat_session
$(CHECKS_BUILD)/flat/%.$(1).txt: $(FLOW_ROOT)/constraints/mee_top.%.sdc FORCE
	@$$(call require,$(TOP_FINAL_NETLIST) $(SLICE_FINAL_NETLIST) $(3) $(4))
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "flat timing: $$* at the $(1) corner"
	@FLAT_MODE=$$* FLAT_CORNER=$(1) FLAT_LIBS="$$(call flat_libs,$(2))" FLAT_SDC=$$< \
	  TOP_NETLIST=$(TOP_FINAL_NETLIST) SLICE_NETLIST=$(SLICE_FINAL_NETLIST) TOP_SPEF=$(3) SLICE_SPEF=$(4) \
	  $$(pnr_command) $(FLOW_ROOT)/scripts/flat_timing.tcl > $$@.log 2>&1 || { tail -n 20 $$@.log; exit 1; }
	@mv $$@.log $$@
endef
$(eval $(call flat_session,slow,SS,$(TOP_SPEF_SLOW),$(SLICE_SPEF_SLOW)))
$(eval $(call flat_session,fast,FF,$(TOP_SPEF_FAST),$(SLICE_SPEF_FAST)))

check-flat: $(FLAT_REPORTS)
	python3 $(FLOW_ROOT)/scripts/check_flat.py $(PENDING) $^

# SLVT SHARE
# level_check SCRIPT LEVEL DEF LEFS
level_check = LEVEL=$(2) LAYOUT_DEF=$(3) LAYOUT_LEFS="$(4)" PENDING=$(PENDING) $(pnr_command) $(FLOW_ROOT)/scripts/$(1)
TOP_CHECK_LEFS = $(STD_LEFS) $(SLICE_LEF_VIEW) $(TOP_MACROS:%=$(ASAP7_DIR)/lef/%.lef)

check-slvt:
	@$(call require,$(SLICE_FINAL_DEF) $(TOP_FINAL_DEF) $(SLICE_LEF_VIEW))
	@mkdir -p $(CHECKS_BUILD)/slvt
	@status=0; \
	$(call level_check,check_slvt.tcl,mee_slice,$(SLICE_FINAL_DEF),$(SLICE_LEFS)) > $(CHECKS_BUILD)/slvt/mee_slice.txt 2>&1 || status=1; \
	$(call level_check,check_slvt.tcl,mee_top,$(TOP_FINAL_DEF),$(TOP_CHECK_LEFS)) > $(CHECKS_BUILD)/slvt/mee_top.txt 2>&1 || status=1; \
	grep -h -e '^level' -e '^mee_' -e '^ok:' -e '^OPEN:' -e '^FAIL' -e 'ERROR' -e '^Error' -e '^check_slvt' \
	  $(CHECKS_BUILD)/slvt/mee_slice.txt $(CHECKS_BUILD)/slvt/mee_top.txt; \
	exit $$status

# CLOCK TREE FIGURES
# Each level is read alone at the slow corner in functional mode. The constraints set no clock-path
# max transition, so clock slew needs no check of our own. Sign-off checks it at register clock pins.
# clock_session LEVEL LIBS NETLIST SPEF
clock_session = LEVEL=$(1) CLOCK_LIBS="$(2)" CLOCK_NETLIST=$(3) CLOCK_SPEF=$(4) CLOCK_SDC=$(FLOW_ROOT)/constraints/$(1).func.sdc \
  $(pnr_command) $(FLOW_ROOT)/scripts/clock_tree.tcl

check-clock:
	@$(call require,$(SLICE_FINAL_NETLIST) $(SLICE_SPEF_SLOW) $(TOP_FINAL_NETLIST) $(TOP_SPEF_SLOW) $(SLICE_SLOW_VIEW))
	@mkdir -p $(CHECKS_BUILD)/clock
	@status=0; \
	$(call clock_session,mee_slice,$(SLICE_LIBS),$(SLICE_FINAL_NETLIST),$(SLICE_SPEF_SLOW)) > $(CHECKS_BUILD)/clock/mee_slice.txt 2>&1 || status=1; \
	$(call clock_session,mee_top,$(TOP_LIBS) $(SLICE_SLOW_VIEW),$(TOP_FINAL_NETLIST),$(TOP_SPEF_SLOW)) > $(CHECKS_BUILD)/clock/mee_top.txt 2>&1 || status=1; \
	grep -h -e '^level' -e '^mee_' -e '^parasitics' -e '^FAIL' -e 'ERROR' -e '^Error' -e '^clock_tree' \
	  $(CHECKS_BUILD)/clock/mee_slice.txt $(CHECKS_BUILD)/clock/mee_top.txt; \
	exit $$status

# OUTLINE
check-outline:
	@$(call require,$(SLICE_FINAL_DEF) $(TOP_FINAL_DEF) $(SLICE_LEF_VIEW))
	@mkdir -p $(CHECKS_BUILD)/outline
	@status=0; \
	$(call level_check,check_outline.tcl,mee_slice,$(SLICE_FINAL_DEF),$(SLICE_LEFS)) > $(CHECKS_BUILD)/outline/mee_slice.txt 2>&1 || status=1; \
	$(call level_check,check_outline.tcl,mee_top,$(TOP_FINAL_DEF),$(TOP_CHECK_LEFS)) > $(CHECKS_BUILD)/outline/mee_top.txt 2>&1 || status=1; \
	grep -h -e '^figure' -e '^ok:' -e '^OPEN:' -e '^FAIL' -e 'ERROR' -e '^Error' -e '^check_outline' \
	  $(CHECKS_BUILD)/outline/mee_slice.txt $(CHECKS_BUILD)/outline/mee_top.txt; \
	exit $$status
