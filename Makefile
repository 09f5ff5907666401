# Bregenz-MEE memory encryption engine

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD := build
JOBS ?= 8
LEVELS := mee_slice mee_top

.PHONY: all lint model bench mutants placed-slack routed-checks early equiv ci ci-layout signoff
all: lint

# TOOL AND FLOW TARGETS
include flow.mk
include netlist.mk
include checks.mk

# RTL LINT
RTL := $(sort $(wildcard rtl/*.sv))
lint:
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module mee_top rtl/mee_pkg.sv $(filter-out rtl/mee_pkg.sv,$(RTL)) $(wildcard tb/models/*.v)

# PROTOCOL MODELS (outside CI)
model:
	$(MAKE) -C model model

# FUNCTION: DESIGN, BENCH AND MUTANTS
# The slice is tested where it stands, by the top's bench, so both levels build the same bench.
bench: $(addprefix bench-,$(LEVELS))
bench-%:
	signoff run signoff/$*.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/$*.bench

mutants: $(addprefix mutants-,$(LEVELS))
mutants-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/signoff/$*.function

# PLACED CHECKS
# Placed slack is held to the pending list, the placed level to its floorplan and scan targets,
# and its constraints to the limits in every mode and corner.
placed-slack: place-mee_slice place-mee_top
	python3 scripts/check_stage.py placed mee_slice $(BUILD)/mee_slice/placed_timing.txt signoff/pending
	python3 scripts/check_stage.py placed mee_top $(BUILD)/mee_top/placed_timing.txt signoff/pending

# ROUTED CHECKS
# Routed slack at both corners, unrouted nets and the router's DRC count, held to the pending list.
# The top's last router run is its routed ECO.
router_drc = $(FLOW_BUILD)/$(1)/orfs/reports/asap7/$(1)/$(2)
routed-checks: final-mee_slice final-mee_top
	python3 scripts/check_stage.py routed mee_slice $(BUILD)/mee_slice/routed_slow.txt signoff/pending $(call router_drc,mee_slice,base/5_route_drc.rpt)
	python3 scripts/check_stage.py routed_fast mee_slice $(BUILD)/mee_slice/routed_fast.txt signoff/pending
	python3 scripts/check_stage.py routed mee_top $(BUILD)/mee_top/routed_slow.txt signoff/pending $(call router_drc,mee_top,$(ECO_VARIANT)/6_eco_drc.rpt)
	python3 scripts/check_stage.py routed_fast mee_top $(BUILD)/mee_top/routed_fast.txt signoff/pending

early: $(addprefix early-,$(LEVELS))
early-mee_slice: place-mee_slice
early-mee_top: place-mee_top
early-%:
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(JOBS) --out $(BUILD)/signoff/$*.early

equiv: equiv-final-mee_slice equiv-final-mee_top

# LANDING CHECK
# The two function runs go in the background beside the layout run, three cores each beside the
# layout's eight. The layout run stays serial because the stock flow's own make does not take a
# parallel parent.
ci:
	mkdir -p $(BUILD)
	$(MAKE) JOBS=3 mutants-mee_slice > $(BUILD)/ci_mee_slice.log 2>&1 & slice=$$!; \
	$(MAKE) JOBS=3 mutants-mee_top > $(BUILD)/ci_mee_top.log 2>&1 & top=$$!; \
	layout=0; $(MAKE) ci-layout || layout=$$?; \
	slice_rc=0; wait $$slice || slice_rc=$$?; \
	top_rc=0; wait $$top || top_rc=$$?; \
	cat $(BUILD)/ci_mee_slice.log $(BUILD)/ci_mee_top.log; \
	echo "ci: layout $$layout, mee_slice function $$slice_rc, mee_top function $$top_rc"; \
	test $$layout -eq 0 -a $$slice_rc -eq 0 -a $$top_rc -eq 0

ci-layout:
	$(MAKE) placed-slack
	$(MAKE) check-floorplan
	$(MAKE) check-bumps
	$(MAKE) routed-checks
	$(MAKE) early
	$(MAKE) equiv

# SIGN-OFF
# Every level from this checkout to GDS, the sign-off command on each, then our own scripts. Every
# step runs, and the target fails at the end if any did.
signoff:
	status=0; \
	$(MAKE) final-mee_slice views-mee_slice final-mee_top || status=1; \
	signoff run signoff/mee_slice.toml -j $(JOBS) || status=1; \
	signoff run signoff/mee_top.toml -j $(JOBS) || status=1; \
	$(MAKE) scan-mee_slice SCAN_SLICE_DB=$(call level_results,mee_slice)/6_final.odb || status=1; \
	$(MAKE) scan-mee_top xstate-mee_top SCAN_SLICE_DB=$(call level_results,mee_slice)/6_final.odb \
	  SCAN_TOP_DB=$(TOP_ECO_RESULTS)/6_final.odb || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status
