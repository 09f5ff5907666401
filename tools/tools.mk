# TOOLS
SYNTH_EXE ?= gatesyn
PNR_EXE ?= /usr/local/bin/laypnr
EQUIV_EXE ?= eqcheck
TOOLS_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

# Every run is pinned to the same thread count, so results repeat exactly.
NUM_CORES ?= 8

# SYNTHESIS
SYNTH_EFFORT ?= medium

# synth_command TOP SOURCES SDC LIBS LEFS BLACKBOXES OUT_DIR NETLIST DONT_USE
# The first Liberty file sets the units, so the cell libraries come ahead of the macros.
synth_command = SYNTH_THREADS=$(NUM_CORES) SYNTH_TOP=$(1) SYNTH_SOURCES="$(2)" SYNTH_SDC=$(3) \
  SYNTH_LIBS="$(4)" SYNTH_LEFS="$(5)" SYNTH_BLACKBOXES="$(6)" \
  SYNTH_OUT_DIR=$(7) SYNTH_NETLIST=$(8) SYNTH_DONT_USE="$(9)" SYNTH_EFFORT=$(SYNTH_EFFORT) \
  SYNTH_SDC_DIR=/opt/signoff \
  $(SYNTH_EXE) --run-record $(7)/run_record.json $(TOOLS_DIR)synth.tcl

# PLACE AND ROUTE
# The stock flow runs on the router's binary, and pnr_command runs one of our own scripts in it.
# laypnr's own settings come from two hooks of ours, one up to placement and one from the clock
# tree on, which the flow's scripts source after the constraints wherever they are named.
export PNR_SETTINGS_TCL = $(abspath $(TOOLS_DIR))/pnr_settings.tcl
export PNR_TREE_SETTINGS_TCL = $(abspath $(TOOLS_DIR))/pnr_tree_settings.tcl
ORFS_TOOL_VARS = OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(NUM_CORES) PNR_SETTINGS_TCL=$(PNR_SETTINGS_TCL) \
  PNR_TREE_SETTINGS_TCL=$(PNR_TREE_SETTINGS_TCL)
pnr_command = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)
# Hold repair in the routed ECO pads only the ends that miss its margin. By default laypnr also
# keeps slack in hand at ends that just meet it, which on top-9 gave 10,514 buffers for 563 ends
# and left the detailed router far from closing round them.
export PNR_HOLD_OPTIONS = -hold_missed_only

# EQUIVALENCE
# equiv_command TOP SOURCES NETLIST LIBS WORK_DIR STAGES_DIR CLOCKS BLACKBOXES [REMOVED_PORTS] [HELD_INPUTS]
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with its inputs one level below. Where the reference holds unknown values, the netlist may
# take any value there. With several clocks the control rule is turned off, so crossings between
# them are left to the sign-off crossing check. Removed ports must also be gone from the netlist,
# and held inputs are given as NAME=VALUE (scan_en=0). Only exit 0 with an EQUIVALENT verdict
# passes, because a proof cut off by its budget ends as 2, no answer.
EQUIV_BUDGET_S ?= 1800
define equiv_command
rm -rf $(5) && mkdir -p $(5)/in
$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(4),--lib $(lib)) $(foreach box,$(8),--blackbox $(box)) \
  $(foreach port,$(9),--remove-port $(port)) -o $(5)/in/ref.v --findings $(5)/in/ref.found $(2)
cp $(3) $(5)/in/net.v
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(1)'" \
  "verilog_design2_top: '$(1)'" \
  "liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(4)))']" \
  "mode: replace" \
  "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case)\b' $(5)/in/ref.found && echo dont_care || echo free)" \
  "coarse_cells: true" \
  "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))]" \
  $(if $(word 2,$(7)),"control_rule: off") \
  $(if $(10),"constants: {$(subst =,: ,$(subst $(space),$(comma) ,$(strip $(10))))}") \
  "hints: ['$$(realpath $(6))']" \
  "report_json: 'report.json'" \
  "log_file: 'equiv.log'" \
  "threads: $(NUM_CORES)" \
  "budget_wall_s: $(EQUIV_BUDGET_S)" > $(5)/job.yaml
cd "$$(realpath $(5))" && $(EQUIV_EXE) --config job.yaml
grep -q 'Verdict: EQUIVALENT (exit 0)' $(5)/equiv.log
endef
comma := ,
empty :=
space := $(empty) $(empty)
