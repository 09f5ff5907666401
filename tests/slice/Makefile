# Slice smoke test in Verilator: make -C tests/slice [BUILD=dir]
ROOT := $(abspath ../..)
BUILD ?= /var/cache/bregenz/slice/tb

RTL := $(addprefix $(ROOT)/rtl/, mee_pkg.sv mee_slice.sv mee_slice_ctrl.sv mee_bitmap_cache.sv \
	mee_order_table.sv mee_line_buffer.sv mee_read_return.sv mee_aes_pipe.sv mee_aes_round.sv \
	mee_aes_sbox.sv mee_aes_key_step.sv mee_line_mac.sv mee_gf64_mul.sv mee_mbist.sv \
	mee_sram_64x256.sv mee_sram_256x64.sv mee_sram_256x34.sv)
MODELS := $(addprefix $(ROOT)/tb/models/, fakeram7_64x256.v fakeram_256x64.v fakeram7_256x34.v)
BENCH := $(CURDIR)/mee_slice_tb.sv

.PHONY: run lint

run: $(BUILD)/Vmee_slice_tb
	$(BUILD)/Vmee_slice_tb

$(BUILD)/Vmee_slice_tb: $(RTL) $(MODELS) $(BENCH)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
		--top-module mee_slice_tb --Mdir $(BUILD) -o Vmee_slice_tb $(RTL) $(MODELS) $(BENCH)

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL -Wno-PINCONNECTEMPTY --top-module mee_slice $(RTL) $(MODELS)
