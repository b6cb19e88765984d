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

.PHONY: synth floorplan place early check-floorplan cts route final gds clean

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

cts: $(STAMPS)/cts-$(FLOW_KEY)
route: $(STAMPS)/route-$(FLOW_KEY)
final: $(STAMPS)/final-$(FLOW_KEY)
gds: $(STAMPS)/gds-$(FLOW_KEY)

$(STAMPS)/cts-$(FLOW_KEY): $(STAMPS)/place-$(FLOW_KEY)
	rm -f $(STAMPS)/cts-*
	$(ORFS) clean_cts
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route-$(FLOW_KEY): $(STAMPS)/cts-$(FLOW_KEY)
	rm -f $(STAMPS)/route-*
	$(ORFS) clean_route
	$(ORFS) do-route
	touch $@

$(STAMPS)/final-$(FLOW_KEY): $(STAMPS)/route-$(FLOW_KEY)
	rm -f $(STAMPS)/final-* $(STAMPS)/gds-*
	$(ORFS) clean_finish
	$(ORFS) do-finish
	touch $@

$(STAMPS)/gds-$(FLOW_KEY): $(STAMPS)/final-$(FLOW_KEY)
	rm -f $(STAMPS)/gds-*
	$(ORFS) do-gds
	touch $@

clean:
	rm -rf $(WORK)/results/ihp-sg13g2/bbf/$(VARIANT) $(WORK)/logs/ihp-sg13g2/bbf/$(VARIANT) \
		$(WORK)/reports/ihp-sg13g2/bbf/$(VARIANT) $(WORK)/objects/ihp-sg13g2/bbf/$(VARIANT) $(STAMPS)

# function: model, unit benches, reset check, and the sign-off function group
PYTHON ?= python3
SIGNOFF_OUT = build/signoff

.PHONY: ci model unit xcheck function signoff views eco

model:
	$(PYTHON) -m unittest discover -s tests/model

unit:
	$(MAKE) -C tests/unit/mac test
	$(MAKE) -C tests/unit/recip test
	$(MAKE) -C tests/unit/outer test
	$(MAKE) -C tests/unit/observer test
	bash tests/unit/control/run.sh

xcheck:
	bash tests/xcheck/run.sh
	bash tests/xcheck/run.sh --mutant

function:
	signoff run signoff/bbf.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bbf.function

# the pull-request gate: function checks, then the flow through placement with its own checks
ci: model unit xcheck function place early check-floorplan

# sign-off of a finished variant: signoff's own run, then the project's own checks
# Every check runs even when an earlier one fails, and the target fails if any did.
signoff: gds
	status=0; \
	signoff run signoff/bbf.toml -D variant=$(VARIANT) --out $(SIGNOFF_OUT)/bbf.$(VARIANT) || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	bash tests/scan/run.sh $(RESULTS)/6_final.odb || status=1; \
	BBF_ODB=$(RESULTS)/6_final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/sram_clock.tcl || status=1; \
	BBF_ODB=$(RESULTS)/6_final.odb BBF_CONFIG=flow/config.mk \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# hand-off views: GDS, LEF, Liberty for each corner, netlist, SPEF, SDC
VIEWS = build/views/$(VARIANT)

views: gds
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
		BBF_VIEWS=1 BBF_CORNER=$$corner BBF_VIEWS_DIR=$(VIEWS) BBF_ODB=$(RESULTS)/6_final.odb BBF_SPEF=$(RESULTS)/6_final.spef \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/views.tcl || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(VIEWS)/bbf.gds
	cp $(RESULTS)/6_final.spef $(VIEWS)/bbf.spef

# repair round on the routed base: sign-off's parasitics of the base run, the repair
# and reroute of the touched nets, then the flow's final report and GDS as variant eco
ECO_FROM = $(WORK)/results/ihp-sg13g2/bbf/base
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/bbf/eco

eco:
	mkdir -p $(ECO_RESULTS) $(WORK)/reports/ihp-sg13g2/bbf/eco $(WORK)/logs/ihp-sg13g2/bbf/eco
	cp $(ECO_FROM)/1_2_yosys.v $(ECO_FROM)/6_1_fill.sdc $(ECO_FROM)/6_final.sdc $(ECO_RESULTS)/
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 BBF_ECO_SPEF=$(SIGNOFF_OUT)/bbf.base/parasitics \
		BBF_ECO_IN=$(ECO_FROM)/6_1_fill.odb BBF_ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
		BBF_ECO_REPORTS=$(WORK)/reports/ihp-sg13g2/bbf/eco \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco.tcl
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
		WORK_HOME=$(WORK) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)" \
		do-6_report do-gds
