# Bregenz-MEE memory encryption engine

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
BUILD := build
JOBS ?= 8
LEVELS := mee_slice mee_top

.PHONY: all lint model bench mutants placed-slack early equiv ci ci-layout
all: lint

# TOOL AND FLOW TARGETS
include flow.mk

# RTL LINT
RTL := $(sort $(wildcard rtl/*.sv))
lint:
	verilator --lint-only -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module mee_top rtl/mee_pkg.sv $(filter-out rtl/mee_pkg.sv,$(RTL))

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
	python3 scripts/check_placed_slack.py mee_slice $(BUILD)/mee_slice/placed_timing.txt signoff/pending
	python3 scripts/check_placed_slack.py mee_top $(BUILD)/mee_top/placed_timing.txt signoff/pending

early: $(addprefix early-,$(LEVELS))
early-mee_slice: place-mee_slice
early-mee_top: place-mee_top
early-%:
	signoff run signoff/$*.toml --early $(BUILD)/$*/placed.def -j $(JOBS) --out $(BUILD)/signoff/$*.early

equiv: equiv-synth-mee_slice equiv-synth-mee_top

# LANDING CHECK
# The two function runs go in the background beside the layout run, four cores each. The layout
# run stays serial because the stock flow's own make does not take a parallel parent.
ci:
	mkdir -p $(BUILD)
	$(MAKE) JOBS=4 mutants-mee_slice > $(BUILD)/ci_mee_slice.log 2>&1 & slice=$$!; \
	$(MAKE) JOBS=4 mutants-mee_top > $(BUILD)/ci_mee_top.log 2>&1 & top=$$!; \
	layout=0; $(MAKE) ci-layout || layout=$$?; \
	slice_rc=0; wait $$slice || slice_rc=$$?; \
	top_rc=0; wait $$top || top_rc=$$?; \
	cat $(BUILD)/ci_mee_slice.log $(BUILD)/ci_mee_top.log; \
	echo "ci: layout $$layout, mee_slice function $$slice_rc, mee_top function $$top_rc"; \
	test $$layout -eq 0 -a $$slice_rc -eq 0 -a $$top_rc -eq 0

ci-layout:
	$(MAKE) placed-slack
	$(MAKE) check-floorplan
	$(MAKE) early
	$(MAKE) equiv
