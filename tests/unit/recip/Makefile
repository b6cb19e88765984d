ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/recip
RTL := $(addprefix $(ROOT)/rtl/,bbf_recip.v bbf_booth_multiplier.v bbf_booth_encoder.v bbf_compressor_tree.v bbf_prefix_adder.v)
SEED ?= 1

.PHONY: test lint

test: $(BUILD)/obj/Vbbf_recip_tb
	python3 golden.py --out $(BUILD) --seed $(SEED)
	$(BUILD)/obj/Vbbf_recip_tb +data=$(BUILD)

$(BUILD)/obj/Vbbf_recip_tb: bbf_recip_tb.v $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style bbf_recip_tb.v $(RTL) --top-module bbf_recip_tb --Mdir $(BUILD)/obj -j 8

lint:
	verilator --lint-only -Wall $(RTL) --top-module bbf_recip
