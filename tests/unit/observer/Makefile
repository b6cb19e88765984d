ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/observer
SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
RTL := $(addprefix $(ROOT)/rtl/,bbf_observer.v bbf_sequencer.v bbf_schedule.v bbf_lane.v \
	bbf_history.v bbf_lane_ram.v bbf_history_ram.v bbf_mac.v bbf_booth_multiplier.v \
	bbf_booth_encoder.v bbf_compressor_tree.v bbf_prefix_adder.v bbf_recip.v bbf_clock_gate.v)
MODELS := $(SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(CELLS)/sg13g2_udp.v $(CELLS)/sg13g2_stdcell.v
SEED ?= 1
LANE_COUNTS := 3 4 6

.PHONY: test lint schedule elaborate synth
.PRECIOUS: $(BUILD)/obj%/Vbbf_observer_tb

test: schedule $(foreach lanes,$(LANE_COUNTS),run-$(lanes))

run-%: $(BUILD)/obj%/Vbbf_observer_tb
	python3 golden.py --lanes $(*) --seed $(SEED) --out $(BUILD)/data$(*)
	$< +data=$(BUILD)/data$(*) | tee $(BUILD)/run$*.log
	grep -q "^TEST PASS" $(BUILD)/run$*.log

$(BUILD)/obj%/Vbbf_observer_tb: bbf_observer_tb.sv $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+FUNCTIONAL \
		-GLANES=$(*) \
		bbf_observer_tb.sv $(RTL) $(MODELS) --top-module bbf_observer_tb --Mdir $(BUILD)/obj$* -j 8

schedule:
	python3 $(ROOT)/scripts/bbf_schedule.py --check

lint:
	for lanes in $(LANE_COUNTS); do \
		verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps +define+FUNCTIONAL -GLANES=$$lanes \
			kit.vlt $(RTL) $(MODELS) --top-module bbf_observer || exit 1; \
	done

# kit cells and macros are read as blackboxes from their Liberty views
LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
MACROS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
READ := read_liberty -lib $(LIBERTY); $(foreach macro,$(MACROS),read_liberty -lib $(macro);)

elaborate:
	for lanes in $(LANE_COUNTS); do \
		yosys -q -p "$(READ) read_slang -G LANES=$$lanes --top bbf_observer $(RTL); hierarchy -check -top bbf_observer" || exit 1; \
	done

synth:
	mkdir -p $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "$(READ) read_slang -G LANES=4 --top bbf_observer $(RTL); \
		hierarchy -check -top bbf_observer; synth -flatten -top bbf_observer; dfflegalize -cell \$$_DFF_PN0_ 01; dfflibmap -liberty $(LIBERTY); \
		abc -liberty $(LIBERTY); opt_clean; stat -liberty $(LIBERTY)"
	grep -B2 -A3 "cells$$" $(BUILD)/synth.log | tail -8
