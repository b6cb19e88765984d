ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/outer
RTL := $(addprefix $(ROOT)/rtl/,bbf_outer.v bbf_mac.v bbf_clock_gate.v bbf_booth_multiplier.v bbf_booth_encoder.v bbf_compressor_tree.v bbf_prefix_adder.v)
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
MODELS := $(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
SEED ?= 1

.PHONY: test lint

test: $(BUILD)/obj/Vbbf_outer_tb
	python3 golden.py --out $(BUILD) --seed $(SEED)
	$(BUILD)/obj/Vbbf_outer_tb +data=$(BUILD)

# the clock gate is simulated with the kit's cell model
$(BUILD)/obj/Vbbf_outer_tb: bbf_outer_tb.v $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps bbf_outer_tb.v $(RTL) $(MODELS) --top-module bbf_outer_tb --Mdir $(BUILD)/obj -j 8

lint:
	verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps kit.vlt $(RTL) $(MODELS) --top-module bbf_outer
