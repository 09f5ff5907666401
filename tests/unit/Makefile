SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/unit
VERILATOR := verilator --binary --timing --assert -j 4 -Wno-fatal

AES_RTL := $(addprefix $(ROOT)/rtl/, mee_aes_pipe.sv mee_aes_round.sv mee_aes_key_step.sv mee_aes_sbox.sv)
GF_RTL := $(ROOT)/rtl/mee_gf64_mul.sv
MAC_RTL := $(ROOT)/rtl/mee_line_mac.sv $(GF_RTL)
TESTS := aes_r5 aes_r2 gf64_mul line_mac

.PHONY: run lint $(TESTS)
run: $(TESTS)

# A test passes only when its binary exits 0 and its last verdict line says PASS.
define run_test
	$(1) | tee $(2).log
	tail -n 20 $(2).log | grep -q '^PASS'
endef

aes_r5: $(BUILD)/aes_r5/Vaes_pipe_tb
	$(call run_test,$<,$(BUILD)/aes_r5)

aes_r2: $(BUILD)/aes_r2/Vaes_pipe_tb
	$(call run_test,$<,$(BUILD)/aes_r2)

gf64_mul: $(BUILD)/gf64_mul/Vgf64_mul_tb
	$(call run_test,$<,$(BUILD)/gf64_mul)

line_mac: $(BUILD)/line_mac/Vline_mac_tb
	$(call run_test,$<,$(BUILD)/line_mac)

$(BUILD)/aes_r%/Vaes_pipe_tb: $(AES_RTL) aes_pipe_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) -GR=$* --top-module aes_pipe_tb --Mdir $(BUILD)/aes_r$* $(AES_RTL) $(CURDIR)/aes_pipe_tb.sv

$(BUILD)/gf64_mul/Vgf64_mul_tb: $(GF_RTL) gf64_mul_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module gf64_mul_tb --Mdir $(BUILD)/gf64_mul $(GF_RTL) $(CURDIR)/gf64_mul_tb.sv

$(BUILD)/line_mac/Vline_mac_tb: $(MAC_RTL) line_mac_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module line_mac_tb --Mdir $(BUILD)/line_mac $(MAC_RTL) $(CURDIR)/line_mac_tb.sv

lint:
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module mee_aes_pipe $(AES_RTL)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY -GR=2 --top-module mee_aes_pipe $(AES_RTL)
	verilator --lint-only -Wall -Wno-PINCONNECTEMPTY --top-module mee_line_mac $(MAC_RTL)
