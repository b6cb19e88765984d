# thread count is pinned so that placement and repair repeat exactly
NUM_CORES = 8
VARIANT ?= base
WORK = build/flow
RESULTS = $(WORK)/results/ihp-sg13g2/bbf/$(VARIANT)
STAMPS = $(WORK)/stamps/$(VARIANT)

ifeq ($(wildcard design.json),)
VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
else
VERILOG_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)"

# Stages rerun when the content of their inputs changes, never on file dates alone.
hash = $(shell sha256sum $(1) /dev/null | sha256sum | cut -c1-16)
SYNTH_KEY := $(call hash,$(VERILOG_FILES) $(wildcard constraints/*) flow/config.mk)
FLOW_KEY := $(shell echo $(SYNTH_KEY) $(call hash,$(wildcard flow/scripts/*.tcl)) | sha256sum | cut -c1-16)

.PHONY: synth floorplan place early check-floorplan cts route final clean

synth: $(STAMPS)/synth-$(SYNTH_KEY)
floorplan: $(STAMPS)/floorplan-$(FLOW_KEY)
place: $(STAMPS)/place-$(FLOW_KEY)

$(STAMPS)/synth-$(SYNTH_KEY):
	rm -f $(STAMPS)/synth-*
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(STAMPS)
	touch $@

$(STAMPS)/floorplan-$(FLOW_KEY): $(STAMPS)/synth-$(SYNTH_KEY)
	rm -f $(STAMPS)/floorplan-*
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place-$(FLOW_KEY): $(STAMPS)/floorplan-$(FLOW_KEY)
	rm -f $(STAMPS)/place-*
	$(ORFS) clean_place
	$(ORFS) do-place
	touch $@

early: place
	signoff run signoff/bbf.toml --early $(RESULTS)/3_place.odb --out build/signoff/bbf.early

check-floorplan: place
	BBF_ODB=$(RESULTS)/3_place.odb BBF_CONFIG=flow/config.mk \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# later stages run the stock steps for now
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

clean:
	rm -rf $(WORK)/results/ihp-sg13g2/bbf/$(VARIANT) $(WORK)/logs/ihp-sg13g2/bbf/$(VARIANT) \
		$(WORK)/reports/ihp-sg13g2/bbf/$(VARIANT) $(WORK)/objects/ihp-sg13g2/bbf/$(VARIANT) $(STAMPS)
