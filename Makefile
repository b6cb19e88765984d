SHELL := /bin/bash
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
SYNTH_KEY := $(call hash,$(VERILOG_FILES) $(wildcard constraints/*) flow/config.mk $(wildcard flow/scripts/synth_*.tcl))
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
	BBF_ODB=$(RESULTS)/3_place.odb BBF_CONFIG=flow/config.mk BBF_SIZING_REPORT=$(WORK)/reports/ihp-sg13g2/bbf/$(VARIANT)/floorplan_size.rpt \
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

# repair round on the routed flow result, a scripted stage: the flow's own extraction at
# the sign-off's corners, repair and reroute of the touched nets (scripts/eco.tcl), then
# the flow's final report and GDS as variant $(ECO_VARIANT). Its key adds the round's
# scripts to the flow's.
ECO_VARIANT = eco
ECO_RESULTS = $(WORK)/results/ihp-sg13g2/bbf/$(ECO_VARIANT)
ECO_REPORTS = $(WORK)/reports/ihp-sg13g2/bbf/$(ECO_VARIANT)
ECO_STAMPS = $(WORK)/stamps/$(ECO_VARIANT)
ECO_KEY := $(shell echo $(FLOW_KEY) $(VARIANT) $(call hash,scripts/eco.tcl) | sha256sum | cut -c1-16)

.PHONY: eco eco-gds
eco: $(ECO_STAMPS)/eco-$(ECO_KEY)
eco-gds: $(ECO_STAMPS)/gds-$(ECO_KEY)

$(ECO_STAMPS)/eco-$(ECO_KEY): $(STAMPS)/gds-$(FLOW_KEY)
	rm -rf $(ECO_STAMPS) $(ECO_RESULTS) $(ECO_REPORTS) $(WORK)/logs/ihp-sg13g2/bbf/$(ECO_VARIANT)
	mkdir -p $(ECO_STAMPS) $(ECO_RESULTS) $(ECO_REPORTS) $(WORK)/logs/ihp-sg13g2/bbf/$(ECO_VARIANT)
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(RESULTS)/6_1_fill.odb BBF_ECO_SPEF=$(RESULTS)/6_final.spef \
		BBF_ECO_OUT=$(ECO_RESULTS)/6_1_fill.odb \
		BBF_ECO_REPORTS=$(ECO_REPORTS) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco.tcl \
		2>&1 | tee $(WORK)/logs/ihp-sg13g2/bbf/$(ECO_VARIANT)/6_0_eco.log; \
		test $${PIPESTATUS[0]} -eq 0
	touch $@

$(ECO_STAMPS)/gds-$(ECO_KEY): $(ECO_STAMPS)/eco-$(ECO_KEY)
	rm -f $(ECO_STAMPS)/gds-*
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
		WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)" \
		do-6_report do-gds
	touch $@

# sign-off: synthesis to GDS, the repair round, signoff's own run on its result, then the
# project's own checks. Every check runs even when an earlier one fails, and the target
# fails if any did.
SIGNOFF_RUN_ARGS ?=
signoff: eco-gds views
	status=0; \
	signoff run signoff/bbf.toml -D variant=$(ECO_VARIANT) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT)/bbf.$(ECO_VARIANT) || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	bash tests/scan/run.sh $(ECO_RESULTS)/6_final.odb $(WORK)/reports/ihp-sg13g2/bbf/$(VARIANT)/scan_chains.txt || status=1; \
	BBF_ODB=$(ECO_RESULTS)/6_final.odb BBF_CHAINS=$(WORK)/reports/ihp-sg13g2/bbf/$(VARIANT)/scan_chains.txt \
		openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/scan_check.tcl || status=1; \
	BBF_ODB=$(ECO_RESULTS)/6_final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/sram_clock.tcl || status=1; \
	BBF_ODB=$(ECO_RESULTS)/6_final.odb BBF_CONFIG=flow/config.mk \
		BBF_SIZING_REPORT=$(WORK)/reports/ihp-sg13g2/bbf/$(VARIANT)/floorplan_size.rpt \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# hand-off views of the signed-off database: GDS, abstract LEF, Liberty and SPEF for
# each corner, netlist, SDC of each mode; views-check reads them as the chip would
VIEWS = build/views/$(ECO_VARIANT)

VIEWS_KEY := $(shell echo $(ECO_KEY) $(call hash,scripts/views.tcl scripts/lef_antenna.tcl flow/scripts/bbf_rc.tcl) | sha256sum | cut -c1-16)

.PHONY: views-check
views: $(ECO_STAMPS)/views-$(VIEWS_KEY)

$(ECO_STAMPS)/views-$(VIEWS_KEY): $(ECO_STAMPS)/gds-$(ECO_KEY)
	rm -rf $(ECO_STAMPS)/views-* $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
		BBF_CORNER=$$corner BBF_VIEWS_DIR=$(VIEWS) BBF_ODB=$(ECO_RESULTS)/6_final.odb BBF_SPEF=$(ECO_RESULTS)/6_final.spef \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/views.tcl || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/bbf.gds
	touch $@

views-check:
	for corner in slow typ fast; do \
		for side in flat view; do \
			BBF_CHECK=$$side BBF_CORNER=$$corner BBF_VIEWS_DIR=$(VIEWS) BBF_ODB=$(ECO_RESULTS)/6_final.odb BBF_SPEF=$(ECO_RESULTS)/6_final.spef \
				openroad -no_init -exit -threads $(NUM_CORES) scripts/views_check.tcl || exit 1; \
		done; \
	done
