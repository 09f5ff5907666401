# NETLIST SIMULATION
# Scan shift and key leak checks on the netlists written from the layout, and the reset check from
# an unknown state. The Makefile includes this after flow.mk, whose layout paths are the defaults.
include $(FLOW_ROOT)/tools/sim.mk

.PHONY: scan-mee_slice scan-mee_top xstate-mee_top

SCAN_BUILD = $(FLOW_BUILD)/scan
SCAN_TESTS = $(FLOW_ROOT)/tests/scan
SIM_TIME_LIMIT = 1800

# The layout databases may be pointed at later stages, e.g. SCAN_SLICE_DB=path/to/6_final.odb.
SCAN_SLICE_DB ?= $(call level_results,mee_slice)/$(call placed_db,mee_slice)
SCAN_TOP_DB ?= $(call level_results,mee_top)/$(call placed_db,mee_top)

# CELL MODELS
# The kit's models cover the regular threshold only, so each flavour is renamed from them. Their
# flops are replaced by models with a clock-to-output delay, and the primitives that only those
# flops use are dropped.
STDCELL_MODELS = $(wildcard $(ASAP7_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
COMBINATIONAL_MODELS = $(filter-out $(wildcard $(ASAP7_DIR)/verilog/stdcell/*_SEQ_*.v),$(STDCELL_MODELS))
CELL_MODELS = $(foreach vt,$(THRESHOLDS),$(SCAN_BUILD)/cells/asap7_$(vt).v) $(SCAN_TESTS)/asap7_seq_models.v
SRAM_MODELS = $(sort $(wildcard $(FLOW_ROOT)/tb/models/fakeram*.v))

$(SCAN_BUILD)/cells/asap7_%.v: $(COMBINATIONAL_MODELS)
	mkdir -p $(@D)
	test -n "$(COMBINATIONAL_MODELS)"
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(COMBINATIONAL_MODELS) \
	  | awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' > $@.new
	mv $@.new $@

# NETLISTS AND CHAIN DESCRIPTIONS
# write_netlist LEVEL DB
write_netlist = LAYOUT_DB=$(2) LAYOUT_NETLIST=$(SCAN_BUILD)/$(1)/netlist.v \
  $(pnr_command) $(FLOW_ROOT)/flow/scripts/write_netlist.tcl > $(SCAN_BUILD)/$(1)/netlist.log 2>&1

# A stamp holds each database's path and content, so pointing the make variable at another stage
# writes the netlist again even where that database is older.
$(eval $(call stamp_rule,scan-netlist-mee_slice,$(SCAN_SLICE_DB) $(FLOW_ROOT)/flow/scripts/write_netlist.tcl,$(SCAN_SLICE_DB)))
$(SCAN_BUILD)/mee_slice/netlist.v: $(call stamp,scan-netlist-mee_slice)
	mkdir -p $(@D)
	rm -f $@
	$(call write_netlist,mee_slice,$(SCAN_SLICE_DB))
	test -s $@

$(eval $(call stamp_rule,scan-netlist-mee_top,$(SCAN_TOP_DB) $(FLOW_ROOT)/flow/scripts/write_netlist.tcl,$(SCAN_TOP_DB)))
$(SCAN_BUILD)/mee_top/netlist.v: $(call stamp,scan-netlist-mee_top)
	mkdir -p $(@D)
	rm -f $@
	$(call write_netlist,mee_top,$(SCAN_TOP_DB))
	test -s $@

$(SCAN_BUILD)/mee_slice/chains.txt: $(SCAN_BUILD)/mee_slice/netlist.v $(SCAN_TESTS)/scan_chains.py
	python3 -B $(SCAN_TESTS)/scan_chains.py $< --chains 8 -o $@ > $(@D)/chains.log

# Flops that stay plain at the top: the reset control and every synchroniser.
$(SCAN_BUILD)/mee_top/chains.txt: $(SCAN_BUILD)/mee_top/netlist.v $(SCAN_BUILD)/mee_slice/chains.txt $(SCAN_TESTS)/scan_chains.py
	python3 -B $(SCAN_TESTS)/scan_chains.py $< --chains 40 --block mee_slice=$(SCAN_BUILD)/mee_slice/chains.txt \
	  --exclude 'u_reset_ctrl\..*' --exclude '.*_sync\..*' -o $@ > $(@D)/chains.log

# Enough shifts to flush the longest chain and bring out a pattern behind it.
shift_count = $$(awk '$$1 == "chain" && $$4 > longest { longest = $$4 } END { print longest + 256 }' $(1))

# SCAN SHIFT
$(SCAN_BUILD)/mee_slice/sim.f: $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_BUILD)/mee_slice/netlist.v $(SCAN_TESTS)/slice_scan_tb.sv
	printf '%s\n' $^ > $@

scan-mee_slice: $(SCAN_BUILD)/mee_slice/sim.f $(SCAN_BUILD)/mee_slice/chains.txt
	rm -f $(SCAN_BUILD)/mee_slice/stream.txt
	cd $(SCAN_BUILD)/mee_slice && timeout $(SIM_TIME_LIMIT) $(call sim_command,slice_scan_tb,sim.f,$(SIM_NETLIST_OPTIONS) \
	  +shifts=$(call shift_count,chains.txt) +stream=stream.txt) > scan_sim.log 2>&1 \
	  || { tail -20 scan_sim.log; exit 1; }
	python3 -B $(SCAN_TESTS)/scan_check.py $(SCAN_BUILD)/mee_slice/chains.txt $(SCAN_BUILD)/mee_slice/stream.txt \
	  | tee $(SCAN_BUILD)/mee_slice/scan_check.txt

# The top runs with the slice's netlist in place of its black box, so all 40 chains shift.
$(SCAN_BUILD)/mee_top/scan_sim.f: $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_BUILD)/mee_slice/netlist.v \
  $(SCAN_BUILD)/mee_top/netlist.v $(SCAN_TESTS)/top_scan_tb.sv
	printf '%s\n' $^ > $@

scan-mee_top: $(SCAN_BUILD)/mee_top/scan_sim.f $(SCAN_BUILD)/mee_top/chains.txt
	rm -f $(SCAN_BUILD)/mee_top/stream.txt $(SCAN_BUILD)/mee_top/secrets.txt
	cd $(SCAN_BUILD)/mee_top && timeout $(SIM_TIME_LIMIT) $(call sim_command,top_scan_tb,scan_sim.f,$(SIM_NETLIST_OPTIONS) \
	  +shifts=$(call shift_count,chains.txt) +stream=stream.txt +secrets=secrets.txt) > scan_sim.log 2>&1 \
	  || { tail -20 scan_sim.log; exit 1; }
	python3 -B $(SCAN_TESTS)/scan_check.py $(SCAN_BUILD)/mee_top/chains.txt $(SCAN_BUILD)/mee_top/stream.txt \
	  --secrets $(SCAN_BUILD)/mee_top/secrets.txt | tee $(SCAN_BUILD)/mee_top/scan_check.txt
	# A tester that raises scan_en with test_mode must still shift out no secret. The gate holds the
	# shift back at first, so only the secrets are judged.
	rm -f $(SCAN_BUILD)/mee_top/early_stream.txt $(SCAN_BUILD)/mee_top/early_secrets.txt
	cd $(SCAN_BUILD)/mee_top && timeout $(SIM_TIME_LIMIT) $(call sim_command,top_scan_tb,scan_sim.f,$(SIM_NETLIST_OPTIONS) \
	  +shifts=$(call shift_count,chains.txt) +early_scan_en +stream=early_stream.txt +secrets=early_secrets.txt) \
	  > early_scan_sim.log 2>&1 || { tail -20 early_scan_sim.log; exit 1; }
	python3 -B $(SCAN_TESTS)/scan_check.py $(SCAN_BUILD)/mee_top/chains.txt $(SCAN_BUILD)/mee_top/early_stream.txt \
	  --secrets $(SCAN_BUILD)/mee_top/early_secrets.txt --secrets-only | tee $(SCAN_BUILD)/mee_top/early_scan_check.txt

# RESET FROM AN UNKNOWN STATE
# The RTL ties scan_out low, so it is checked in functional mode there. The netlist's scan_out is
# checked in test mode after the chains have been flushed.
$(SCAN_BUILD)/xstate/rtl.f: $(RTL_SOURCES) $(SRAM_MODELS) $(FLOW_ROOT)/tb/models/ICGx1_ASAP7_75t_R.v $(SCAN_TESTS)/xstate_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

$(SCAN_BUILD)/xstate/netlist.f: $(CELL_MODELS) $(SRAM_MODELS) $(SCAN_BUILD)/mee_slice/netlist.v \
  $(SCAN_BUILD)/mee_top/netlist.v $(SCAN_TESTS)/xstate_tb.sv
	mkdir -p $(@D)
	printf '%s\n' $^ > $@

xstate-mee_top: $(SCAN_BUILD)/xstate/rtl.f $(SCAN_BUILD)/xstate/netlist.f $(SCAN_BUILD)/mee_top/chains.txt
	cd $(SCAN_BUILD)/xstate && timeout $(SIM_TIME_LIMIT) $(call sim_command,xstate_tb,rtl.f,+scan_out_functional) \
	  > rtl.log 2>&1 || { tail -20 rtl.log; exit 1; }
	grep 'xstate_tb: PASS' $(SCAN_BUILD)/xstate/rtl.log
	cd $(SCAN_BUILD)/xstate && timeout $(SIM_TIME_LIMIT) $(call sim_command,xstate_tb,netlist.f,$(SIM_NETLIST_OPTIONS) \
	  +shifts=$(call shift_count,../mee_top/chains.txt)) > netlist.log 2>&1 || { tail -20 netlist.log; exit 1; }
	grep 'xstate_tb: PASS' $(SCAN_BUILD)/xstate/netlist.log

# EQUIVALENCE OF THE LAYOUT NETLISTS
# The flow's last netlist of each level is written from the routed database without fill, tap and
# decap cells. It is compared with the RTL in functional mode, with scan_en held low. The chains
# drive the scan outputs, which the RTL ties low, so those ports are taken off the reference and
# off a copy of the netlist. The slices at the top are compared at their pins. The stages of the
# level's synthesis guide the proof, which found no answer in 20 minutes at the slice without them.
.PHONY: equiv-final-mee_slice equiv-final-mee_top

EQUIV_BUILD = $(FLOW_BUILD)/equiv
SLICE_LAST_NETLIST ?= $(call level_results,mee_slice)/6_final.v
TOP_LAST_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v

# without_scan_out TOP NETLIST COPY
# The port leaves the module's port list and its declaration becomes a wire, so the chain end and
# its buffer stay in the copy. A netlist whose port could not be found fails here.
define without_scan_out
mkdir -p $(dir $(3))
perl -0777 -p -e 's{^(module $(1)\s*\()(.*?)(\);)}{$$1 . join(",", grep { !/^\s*scan_out\s*$$/ } split(/,/, $$2)) . $$3}mse;' \
  -e 's{^(\s*)output(\s*\[\d+:\d+\])\s*scan_out;}{$$1wire$$2 scan_out;}m' $(2) > $(3)
grep -q '^ *wire *\[[0-9]*:0\] *scan_out;' $(3) || { echo "FAIL: no scan_out port in $(2)"; exit 1; }
endef

equiv-final-mee_slice:
	@$(call require,$(SLICE_LAST_NETLIST) $(SLICE_BUILD)/synth/stages)
	$(call without_scan_out,mee_slice,$(SLICE_LAST_NETLIST),$(EQUIV_BUILD)/mee_slice.v)
	$(call equiv_command,mee_slice,$(RTL_SOURCES),$(EQUIV_BUILD)/mee_slice.v,$(SLICE_LIBS),$(EQUIV_BUILD)/mee_slice,$(SLICE_BUILD)/synth/stages,clk,,scan_out,scan_en=0)

equiv-final-mee_top:
	@$(call require,$(TOP_LAST_NETLIST) $(TOP_BUILD)/synth/stages)
	$(call without_scan_out,mee_top,$(TOP_LAST_NETLIST),$(EQUIV_BUILD)/mee_top.v)
	$(call equiv_command,mee_top,$(RTL_SOURCES),$(EQUIV_BUILD)/mee_top.v,$(TOP_LIBS),$(EQUIV_BUILD)/mee_top,$(TOP_BUILD)/synth/stages,clk ring_clk tck,mee_slice,scan_out,scan_en=0)
