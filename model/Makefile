MODEL_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= /var/cache/bregenz/model
THREADS ?= 4
LIMIT ?= 300

RUMUR_FLAGS := --threads $(THREADS) --pack-state off
CFLAGS := -std=c11 -O2 -mcx16

.PHONY: model protocol pipeline tree clean

model: protocol pipeline tree

# The message model ends in a quiet state, so a state with no rule left is a deadlock.
protocol: $(BUILD)/protocol
	cd $(BUILD) && timeout $(LIMIT) ./protocol > protocol.log 2>&1; \
	  status=$$?; grep -E 'error|violated|Assertion|states, ' protocol.log; \
	  test $$status -eq 0 && grep -q 'No error found' protocol.log

# The pipeline model has a clock rule that is always enabled; its deadlock check is the
# liveness property that the slice can always drain.
pipeline: $(BUILD)/pipeline
	cd $(BUILD) && timeout $(LIMIT) ./pipeline > pipeline.log 2>&1; \
	  status=$$?; grep -E 'error|violated|Assertion|states, ' pipeline.log; \
	  test $$status -eq 0 && grep -q 'No error found' pipeline.log

# Reads in the tree model are unbounded, so a request can wait forever while other rules still
# fire. Its liveness property, that every request can still be answered, catches that case.
tree: $(BUILD)/tree
	cd $(BUILD) && timeout $(LIMIT) ./tree > tree.log 2>&1; \
	  status=$$?; grep -E 'error|failed|violated|Assertion|not hit|states, ' tree.log; \
	  test $$status -eq 0 && grep -q 'No error found' tree.log

$(BUILD)/protocol: $(MODEL_DIR)/protocol.m | $(BUILD) rumur
	rumur $(RUMUR_FLAGS) --deadlock-detection stuck --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/pipeline: $(MODEL_DIR)/pipeline.m | $(BUILD) rumur
	rumur $(RUMUR_FLAGS) --deadlock-detection off --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

$(BUILD)/tree: $(MODEL_DIR)/tree.m | $(BUILD) rumur
	rumur $(RUMUR_FLAGS) --deadlock-detection stuck --output $@.c $<
	$(CC) $(CFLAGS) -o $@ $@.c -lpthread

.PHONY: rumur
rumur:
	@command -v rumur > /dev/null || (apt-get update -qq && apt-get install -y -qq rumur)
	@command -v rumur > /dev/null

$(BUILD):
	mkdir -p $@

clean:
	rm -f $(BUILD)/protocol $(BUILD)/protocol.c $(BUILD)/protocol.log
	rm -f $(BUILD)/pipeline $(BUILD)/pipeline.c $(BUILD)/pipeline.log
	rm -f $(BUILD)/tree $(BUILD)/tree.c $(BUILD)/tree.log
