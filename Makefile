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

# The flow's own targets run one at a time, also under make -j, because one call names
# several stages that depend on each other.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)"

# Stages rerun when the content of their inputs changes, never on file dates alone.
hash = $(shell sha256sum $(1) /dev/null | sha256sum | cut -c1-16)
# Release 3.0's shift-mode constraints enter only its scan-enable round's key.
SYNTH_KEY := $(call hash,$(VERILOG_FILES) $(filter-out constraints/bbf_fast_shift.sdc,$(wildcard constraints/*)) flow/config.mk $(wildcard flow/scripts/synth_*.tcl))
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

# The pull-request gate: function checks of the three RTL versions, the benches at the
# 150 MHz grades' period, release 3.1 against release 3.0 in lockstep and its SRAM
# control inputs, then release 3.1's flow through placement with the early sign-off and the floorplan check. Releases 1.1 to
# 3.0 are frozen layouts whose flow settings release 3.1 shares, and placing them beside
# it would take CI past its 20 minutes; make place early check-floorplan and the
# compact-* and fast-* targets still place them.
ci: model unit xcheck function axishold-function fast-function low-power-function low-power-lockstep \
	low-power-sram-controls low-power-place low-power-early low-power-check-floorplan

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
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
		WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(VERILOG_FILES)" \
		do-6_report do-gds
	touch $@

# sign-off of release 1.1: synthesis to GDS, the repair round, signoff's own run on its
# result, then the project's own checks; and the same for the functional ECO and the
# compact derivative below.
# Every check runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_RUN_ARGS ?=
signoff: eco-gds views axishold-gds axishold-views compact-eco-gds compact-views fast-eco-gds fast-views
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
	$(MAKE) --no-print-directory axishold-signoff || status=1; \
	$(MAKE) --no-print-directory compact-signoff || status=1; \
	$(MAKE) --no-print-directory fast-signoff || status=1; \
	exit $$status

# hand-off views of the signed-off database: GDS, abstract LEF, Liberty and SPEF for
# each corner, netlist, SDC of each mode; views-check reads them as the chip would
VIEWS = build/views/$(ECO_VARIANT)

VIEWS_SCRIPTS = scripts/views.tcl scripts/signoff_sdc.py scripts/lef_antenna.tcl flow/scripts/bbf_rc.tcl \
	scripts/views_timing.tcl scripts/views_calibrate.tcl scripts/views_calibrate.py scripts/views_models.sh
VIEWS_KEY := $(shell echo $(ECO_KEY) $(call hash,$(VIEWS_SCRIPTS)) | sha256sum | cut -c1-16)

.PHONY: views-check views-writer-derate
views: $(ECO_STAMPS)/views-$(VIEWS_KEY)

$(ECO_STAMPS)/views-$(VIEWS_KEY): $(ECO_STAMPS)/gds-$(ECO_KEY)
	rm -rf $(ECO_STAMPS)/views-* $(VIEWS)
	mkdir -p $(VIEWS)
	for corner in slow typ fast; do \
		BBF_SIGNOFF_CONFIG=signoff/bbf.toml BBF_CORNER=$$corner BBF_VIEWS_DIR=$(VIEWS) BBF_ODB=$(ECO_RESULTS)/6_final.odb BBF_SPEF=$(ECO_RESULTS)/6_final.spef \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/views.tcl || exit 1; \
		bash scripts/views_models.sh $$corner $(VIEWS) $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(NUM_CORES) || exit 1; \
	done
	cp $(ECO_RESULTS)/6_final.gds $(VIEWS)/bbf.gds
	touch $@

# the model writer's handling of set_timing_derate, on a small block
views-writer-derate:
	bash tests/views/writer_derate.sh build/views/writer_derate

# every release's views, each against its own flat block at its own compute period
views-check:
	for release in $(VIEWS),$(ECO_RESULTS),7.5 $(AXH_VIEWS),$(AXH_RESULTS),7.5 $(CMP_VIEWS),$(CMP_ECO_RESULTS),7.5 \
		$(FST_VIEWS),$(FST_ECO_RESULTS),$(FST_PERIOD); do \
		IFS=, read views results period <<< "$$release"; \
		for corner in slow typ fast; do \
			for side in flat view; do \
				BBF_CORE_PERIOD=$$period BBF_CHECK=$$side BBF_CORNER=$$corner BBF_VIEWS_DIR=$$views \
					BBF_ODB=$$results/6_final.odb BBF_SPEF=$$results/6_final.spef \
					openroad -no_init -exit -threads $(NUM_CORES) scripts/views_check.tcl || exit 1; \
			done; \
		done; \
	done
	for views in $(VIEWS) $(AXH_VIEWS) $(CMP_VIEWS) $(FST_VIEWS); do \
		echo "== $$views"; cat $$views/check/compare_slow.txt $$views/check/compare_typ.txt $$views/check/compare_fast.txt; \
	done | tee build/views/boundary.txt

# functional ECO "axishold" (release 1.2): the patches in eco/axishold applied to a copy of
# the tree in build/axishold/tree, whose own build folder holds the ECO's flow results,
# so that its sign-off and own checks run from that copy's root as from a checkout.
# The patched RTL is synthesized with the flow's settings, and the cones of the
# registers in eco/axishold/registers.txt are copied into release 1.1's routed
# database (scripts/cone_transplant.py, scripts/functional_eco.tcl).
AXH = axishold
AXH_TREE = build/$(AXH)/tree
AXH_WORK = $(AXH_TREE)/build/flow
AXH_RESULTS = $(AXH_WORK)/results/ihp-sg13g2/bbf/$(AXH)
AXH_REPORTS = $(AXH_WORK)/reports/ihp-sg13g2/bbf/$(AXH)
AXH_LOGS = $(AXH_WORK)/logs/ihp-sg13g2/bbf/$(AXH)
AXH_STAMPS = build/$(AXH)/stamps
AXH_CONE = build/$(AXH)/cone
AXH_VIEWS = $(AXH_TREE)/build/views/$(AXH)
AXH_VERILOG = $(addprefix $(AXH_TREE)/,$(VERILOG_FILES))
# Only the RTL part of the patch enters the layout's keys, so that a change of the
# model, bench, cases or fault patches (verification.patch) rebuilds no layout.
AXH_SYNTH_KEY := $(shell echo $(SYNTH_KEY) $(call hash,eco/$(AXH)/rtl.patch) | sha256sum | cut -c1-16)
AXH_KEY := $(shell echo $(AXH_SYNTH_KEY) $(ECO_KEY) $(call hash,eco/$(AXH)/registers.txt scripts/cone_transplant.py scripts/functional_eco.tcl scripts/functional_eco_repair.tcl scripts/eco.tcl) | sha256sum | cut -c1-16)
AXH_VIEWS_KEY := $(shell echo $(AXH_KEY) $(call hash,$(VIEWS_SCRIPTS)) | sha256sum | cut -c1-16)
LIBERTY = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach m,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

.PHONY: axishold-tree axishold-synth axishold axishold-gds axishold-views axishold-function axishold-signoff axishold-picture

# the copy is renewed on every call; its build folder stays
axishold-tree:
	mkdir -p $(AXH_TREE)
	rsync -a --delete --exclude /build --exclude /.git \
		--include '/rtl/***' --include '/tb/***' --include '/model/***' --include '/tests/***' \
		--include '/constraints/***' --include '/flow/***' --include '/scripts/***' --include '/signoff/***' \
		--include '/views/***' --include '/runs/***' --include '/doc/***' --include '/design.json' \
		--exclude '*' ./ $(AXH_TREE)/
	patch -s -p1 -d $(AXH_TREE) < eco/$(AXH)/rtl.patch
	patch -s -p1 -d $(AXH_TREE) < eco/$(AXH)/verification.patch
	mkdir -p $(AXH_TREE)/build
	test -f $(AXH_TREE)/build/$(AXH)_frozen.toml || echo '# no exception until make axishold writes the list' > $(AXH_TREE)/build/$(AXH)_frozen.toml
	$(PYTHON) scripts/design_at_period.py $(AXH_TREE)/design.json $(FST_PERIOD) $(FST_CONFIG) $(AXH_TREE)/build/design_fast.json

axishold-synth: $(AXH_STAMPS)/synth-$(AXH_SYNTH_KEY)

$(AXH_STAMPS)/synth-$(AXH_SYNTH_KEY): | axishold-tree
	rm -rf $(AXH_STAMPS)/synth-* $(AXH_RESULTS) $(AXH_LOGS)
	mkdir -p $(AXH_STAMPS)
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
		WORK_HOME=$(AXH_WORK) FLOW_VARIANT=$(AXH) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(AXH_VERILOG)" \
		do-yosys-canonicalize do-yosys do-1_synth
	touch $@

# cones of the changed registers, from both synthesized netlists
$(AXH_CONE)/edits-$(AXH_KEY).tcl: $(AXH_STAMPS)/synth-$(AXH_SYNTH_KEY) $(STAMPS)/synth-$(SYNTH_KEY)
	rm -rf $(AXH_CONE)
	mkdir -p $(AXH_CONE)
	for side in base patched; do \
		netlist=$$([ $$side = base ] && echo $(RESULTS)/1_2_yosys.v || echo $(AXH_RESULTS)/1_2_yosys.v); \
		yosys -q -p "read_liberty -lib $(LIBERTY); read_verilog $$netlist; hierarchy -top bbf; write_json $(AXH_CONE)/$$side.json" || exit 1; \
	done
	python3 scripts/cone_transplant.py $(AXH_CONE)/base.json $(AXH_CONE)/patched.json eco/$(AXH)/registers.txt $@.part $(AXH) \
		| tee $(AXH_CONE)/cones.txt
	mv $@.part $@

axishold: $(AXH_STAMPS)/eco-$(AXH_KEY)
axishold-gds: $(AXH_STAMPS)/gds-$(AXH_KEY)

$(AXH_STAMPS)/eco-$(AXH_KEY): $(AXH_CONE)/edits-$(AXH_KEY).tcl $(ECO_STAMPS)/gds-$(ECO_KEY)
	rm -f $(AXH_STAMPS)/eco-* $(AXH_STAMPS)/gds-* $(AXH_STAMPS)/views-*
	rm -rf $(AXH_REPORTS) $(AXH_RESULTS)/6_* $(AXH_TREE)/build/release-1.1
	mkdir -p $(AXH_REPORTS) $(AXH_LOGS) $(AXH_TREE)/build/release-1.1
	cp $(ECO_RESULTS)/6_final.odb $(AXH_TREE)/build/release-1.1/
	cp $(ECO_RESULTS)/6_1_fill.sdc $(AXH_RESULTS)/
	cp $(WORK)/reports/ihp-sg13g2/bbf/$(VARIANT)/floorplan_size.rpt $(AXH_REPORTS)/
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_FECO_IN=$(ECO_RESULTS)/6_1_fill.odb BBF_FECO_SPEF=$(ECO_RESULTS)/6_final.spef \
		BBF_FECO_EDITS=$(AXH_CONE)/edits-$(AXH_KEY).tcl BBF_FECO_NAME=$(AXH) \
		BBF_FECO_CHAINS_IN=$(WORK)/reports/ihp-sg13g2/bbf/$(VARIANT)/scan_chains.txt \
		BBF_FECO_CHAINS_OUT=$(AXH_REPORTS)/scan_chains.txt \
		BBF_FECO_OUT=$(AXH_RESULTS)/6_1_transplant.odb BBF_FECO_REPORTS=$(AXH_REPORTS)/transplant \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/functional_eco.tcl \
		2>&1 | tee $(AXH_LOGS)/6_0_transplant.log; \
		test $${PIPESTATUS[0]} -eq 0
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(AXH_RESULTS)/6_1_transplant.odb BBF_ECO_SPEF=$(AXH_REPORTS)/transplant/after.spef \
		BBF_ECO_OUT=$(AXH_RESULTS)/6_1_repair1.odb BBF_ECO_REPORTS=$(AXH_REPORTS)/repair1 \
		BBF_FECO_RELEASE_CELLS=$(AXH_REPORTS)/transplant/release_cells.txt \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/functional_eco_repair.tcl \
		2>&1 | tee $(AXH_LOGS)/6_0_repair1.log; \
		test $${PIPESTATUS[0]} -eq 0
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(AXH_RESULTS)/6_1_repair1.odb BBF_ECO_SPEF=$(AXH_REPORTS)/repair1/eco_after.spef \
		BBF_ECO_OUT=$(AXH_RESULTS)/6_1_fill.odb BBF_ECO_REPORTS=$(AXH_REPORTS)/repair2 \
		BBF_FECO_RELEASE_CELLS=$(AXH_REPORTS)/transplant/release_cells.txt \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/functional_eco_repair.tcl \
		2>&1 | tee $(AXH_LOGS)/6_0_repair2.log; \
		test $${PIPESTATUS[0]} -eq 0
	python3 scripts/frozen_exceptions.py $(AXH_REPORTS)/transplant/removed_cells.txt \
		$(AXH_REPORTS)/transplant/added_registers.txt \
		$(AXH_REPORTS)/transplant/moved_cells.txt \
		$(AXH_REPORTS)/repair1/changed_cells.txt $(AXH_REPORTS)/repair2/changed_cells.txt \
		> $(AXH_TREE)/build/$(AXH)_frozen.toml
	touch $@

$(AXH_STAMPS)/gds-$(AXH_KEY): $(AXH_STAMPS)/eco-$(AXH_KEY)
	rm -f $(AXH_STAMPS)/gds-*
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
		WORK_HOME=$(AXH_WORK) FLOW_VARIANT=$(AXH) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(AXH_VERILOG)" \
		do-6_report do-gds
	touch $@

axishold-views: $(AXH_STAMPS)/views-$(AXH_VIEWS_KEY)

$(AXH_STAMPS)/views-$(AXH_VIEWS_KEY): $(AXH_STAMPS)/gds-$(AXH_KEY)
	rm -rf $(AXH_STAMPS)/views-* $(AXH_VIEWS)
	mkdir -p $(AXH_VIEWS)
	for corner in slow typ fast; do \
		BBF_SIGNOFF_CONFIG=signoff/bbf_axishold.toml BBF_CORNER=$$corner BBF_VIEWS_DIR=$(AXH_VIEWS) BBF_ODB=$(AXH_RESULTS)/6_final.odb BBF_SPEF=$(AXH_RESULTS)/6_final.spef \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/views.tcl || exit 1; \
		bash scripts/views_models.sh $$corner $(AXH_VIEWS) $(AXH_RESULTS)/6_final.odb $(AXH_RESULTS)/6_final.spef $(NUM_CORES) || exit 1; \
	done
	cp $(AXH_RESULTS)/6_final.gds $(AXH_VIEWS)/bbf.gds
	touch $@

# layout picture with the cells that the ECO added
axishold-picture: $(AXH_STAMPS)/gds-$(AXH_KEY)
	klayout -zz -rd layout=$(AXH_RESULTS)/6_final.def -rd cells=$(AXH_REPORTS)/repair2/added_cells.txt \
		-rd out=build/$(AXH)/added_cells.png -rd width=900 -r scripts/eco_picture.py

# the patched model, unit benches, bench, coverage and mutants, which need only the sources
axishold-function: axishold-tree
	cd $(AXH_TREE) && $(PYTHON) -m unittest discover -s tests/model
	$(MAKE) -C $(AXH_TREE)/tests/unit/outer test
	cd $(AXH_TREE) && bash tests/unit/control/run.sh
	cd $(AXH_TREE) && signoff run signoff/bbf_$(AXH).toml --only design,bench,coverage,mutants --out build/signoff/bbf_$(AXH).function

# sign-off of the ECO and the project's own checks on its database, from the copy's root
AXH_IN_TREE_RESULTS = build/flow/results/ihp-sg13g2/bbf/$(AXH)
AXH_IN_TREE_REPORTS = build/flow/reports/ihp-sg13g2/bbf/$(AXH)
axishold-signoff: axishold-tree
	cd $(AXH_TREE) && status=0; \
	signoff run signoff/bbf_$(AXH).toml $(SIGNOFF_RUN_ARGS) --out build/signoff/bbf_$(AXH) || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	bash tests/scan/run.sh $(AXH_IN_TREE_RESULTS)/6_final.odb $(AXH_IN_TREE_REPORTS)/scan_chains.txt || status=1; \
	BBF_ODB=$(AXH_IN_TREE_RESULTS)/6_final.odb BBF_CHAINS=$(AXH_IN_TREE_REPORTS)/scan_chains.txt \
		openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/scan_check.tcl || status=1; \
	BBF_ODB=$(AXH_IN_TREE_RESULTS)/6_final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/sram_clock.tcl || status=1; \
	BBF_ODB=$(AXH_IN_TREE_RESULTS)/6_final.odb BBF_CONFIG=flow/config.mk \
		BBF_SIZING_REPORT=$(AXH_IN_TREE_REPORTS)/floorplan_size.rpt \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Release 2.0, the compact derivative: release 1.2's RTL (the patched copy in
# build/axishold/tree) synthesized anew with the flow's settings and implemented from
# floorplan to GDS in a smaller outline (flow/compact). Its flow variant is compact_base
# and the repair round's variant compact, both in the copy's build folder, so that its
# sign-off and own checks run from the copy's root as release 1.2's do.
CMP = compact
CMP_BASE = compact_base
CMP_CONFIG = flow/compact/config.mk
CMP_RESULTS = $(AXH_WORK)/results/ihp-sg13g2/bbf/$(CMP_BASE)
CMP_REPORTS = $(AXH_WORK)/reports/ihp-sg13g2/bbf/$(CMP_BASE)
CMP_ECO_RESULTS = $(AXH_WORK)/results/ihp-sg13g2/bbf/$(CMP)
CMP_ECO_REPORTS = $(AXH_WORK)/reports/ihp-sg13g2/bbf/$(CMP)
CMP_ECO_LOGS = $(AXH_WORK)/logs/ihp-sg13g2/bbf/$(CMP)
CMP_STAMPS = build/$(CMP)/stamps
CMP_VIEWS = $(AXH_TREE)/build/views/$(CMP)
CMP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CMP_CONFIG) \
	WORK_HOME=$(AXH_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(AXH_VERILOG)"
CMP_SYNTH_KEY := $(shell echo $(AXH_SYNTH_KEY) $(call hash,$(CMP_CONFIG)) | sha256sum | cut -c1-16)
CMP_FLOW_KEY := $(shell echo $(CMP_SYNTH_KEY) $(call hash,$(wildcard flow/scripts/*.tcl) $(wildcard flow/compact/*.tcl)) | sha256sum | cut -c1-16)
CMP_ECO_KEY := $(shell echo $(CMP_FLOW_KEY) $(call hash,scripts/eco.tcl) | sha256sum | cut -c1-16)
CMP_VIEWS_KEY := $(shell echo $(CMP_ECO_KEY) $(call hash,$(VIEWS_SCRIPTS)) | sha256sum | cut -c1-16)
CMP_CHECK_FLOORPLAN = BBF_CONFIG=$(CMP_CONFIG) BBF_SIZING_REPORT=$(CMP_REPORTS)/floorplan_size.rpt \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: compact-synth compact-floorplan compact-place compact-early compact-check-floorplan compact-cts \
	compact-route compact-gds compact compact-eco-gds compact-views compact-signoff compact-picture

compact-synth: $(CMP_STAMPS)/synth-$(CMP_SYNTH_KEY)
compact-floorplan: $(CMP_STAMPS)/floorplan-$(CMP_FLOW_KEY)
compact-place: $(CMP_STAMPS)/place-$(CMP_FLOW_KEY)
compact-cts: $(CMP_STAMPS)/cts-$(CMP_FLOW_KEY)
compact-route: $(CMP_STAMPS)/route-$(CMP_FLOW_KEY)
compact-gds: $(CMP_STAMPS)/gds-$(CMP_FLOW_KEY)
compact: $(CMP_STAMPS)/eco-$(CMP_ECO_KEY)
compact-eco-gds: $(CMP_STAMPS)/ecogds-$(CMP_ECO_KEY)
compact-views: $(CMP_STAMPS)/views-$(CMP_VIEWS_KEY)

$(CMP_STAMPS)/synth-$(CMP_SYNTH_KEY): | axishold-tree
	rm -f $(CMP_STAMPS)/synth-*
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) clean_synth
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(CMP_STAMPS)
	touch $@

# each stage starts from the database that the one before it saved
$(CMP_STAMPS)/floorplan-$(CMP_FLOW_KEY): $(CMP_STAMPS)/synth-$(CMP_SYNTH_KEY)
	rm -f $(CMP_STAMPS)/floorplan-*
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) clean_floorplan
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) do-floorplan
	touch $@

$(CMP_STAMPS)/place-$(CMP_FLOW_KEY): $(CMP_STAMPS)/floorplan-$(CMP_FLOW_KEY)
	rm -f $(CMP_STAMPS)/place-*
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) clean_place
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) do-place
	touch $@

$(CMP_STAMPS)/cts-$(CMP_FLOW_KEY): $(CMP_STAMPS)/place-$(CMP_FLOW_KEY)
	rm -f $(CMP_STAMPS)/cts-*
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) clean_cts
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) do-cts
	touch $@

$(CMP_STAMPS)/route-$(CMP_FLOW_KEY): $(CMP_STAMPS)/cts-$(CMP_FLOW_KEY)
	rm -f $(CMP_STAMPS)/route-*
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) clean_route
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) do-route
	touch $@

$(CMP_STAMPS)/gds-$(CMP_FLOW_KEY): $(CMP_STAMPS)/route-$(CMP_FLOW_KEY)
	rm -f $(CMP_STAMPS)/gds-*
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) clean_finish
	$(CMP_ORFS) FLOW_VARIANT=$(CMP_BASE) do-finish
	touch $@

# the repair round on the routed derivative, as for release 1.1
$(CMP_STAMPS)/eco-$(CMP_ECO_KEY): $(CMP_STAMPS)/gds-$(CMP_FLOW_KEY)
	rm -rf $(CMP_STAMPS)/eco-* $(CMP_STAMPS)/ecogds-* $(CMP_ECO_RESULTS) $(CMP_ECO_REPORTS) $(CMP_ECO_LOGS)
	mkdir -p $(CMP_ECO_RESULTS) $(CMP_ECO_REPORTS) $(CMP_ECO_LOGS)
	cp $(CMP_RESULTS)/1_2_yosys.v $(CMP_RESULTS)/6_1_fill.sdc $(CMP_ECO_RESULTS)/
	cp $(CMP_REPORTS)/floorplan_size.rpt $(CMP_REPORTS)/scan_chains.txt $(CMP_ECO_REPORTS)/
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(CMP_RESULTS)/6_1_fill.odb BBF_ECO_SPEF=$(CMP_RESULTS)/6_final.spef \
		BBF_ECO_OUT=$(CMP_ECO_RESULTS)/6_1_fill.odb BBF_ECO_REPORTS=$(CMP_ECO_REPORTS) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco.tcl \
		2>&1 | tee $(CMP_ECO_LOGS)/6_0_eco.log; \
		test $${PIPESTATUS[0]} -eq 0
	touch $@

$(CMP_STAMPS)/ecogds-$(CMP_ECO_KEY): $(CMP_STAMPS)/eco-$(CMP_ECO_KEY)
	rm -f $(CMP_STAMPS)/ecogds-*
	$(CMP_ORFS) FLOW_VARIANT=$(CMP) do-6_report do-gds
	touch $@

# the derivative's flow to global placement with the early sign-off and the floorplan check
compact-early: compact-place
	cd $(AXH_TREE) && signoff run signoff/bbf_$(CMP).toml --early build/flow/results/ihp-sg13g2/bbf/$(CMP_BASE)/3_place.odb \
		--out build/signoff/bbf_$(CMP).early

compact-check-floorplan: compact-place
	BBF_ODB=$(CMP_RESULTS)/3_place.odb $(CMP_CHECK_FLOORPLAN)

compact-views: $(CMP_STAMPS)/views-$(CMP_VIEWS_KEY)

$(CMP_STAMPS)/views-$(CMP_VIEWS_KEY): $(CMP_STAMPS)/ecogds-$(CMP_ECO_KEY)
	rm -rf $(CMP_STAMPS)/views-* $(CMP_VIEWS)
	mkdir -p $(CMP_VIEWS)
	for corner in slow typ fast; do \
		BBF_SIGNOFF_CONFIG=signoff/bbf_compact.toml BBF_CORNER=$$corner BBF_VIEWS_DIR=$(CMP_VIEWS) BBF_ODB=$(CMP_ECO_RESULTS)/6_final.odb BBF_SPEF=$(CMP_ECO_RESULTS)/6_final.spef \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/views.tcl || exit 1; \
		bash scripts/views_models.sh $$corner $(CMP_VIEWS) $(CMP_ECO_RESULTS)/6_final.odb $(CMP_ECO_RESULTS)/6_final.spef $(NUM_CORES) || exit 1; \
	done
	cp $(CMP_ECO_RESULTS)/6_final.gds $(CMP_VIEWS)/bbf.gds
	touch $@

# layout picture of the derivative
compact-picture: $(CMP_STAMPS)/ecogds-$(CMP_ECO_KEY)
	mkdir -p build/$(CMP)
	klayout -zz -rd layout=$(CMP_ECO_RESULTS)/6_final.def -rd routed=1 -rd out=build/$(CMP)/routed.png -rd width=900 -r scripts/layout_picture.py

# sign-off of the derivative and the project's own checks on its database, from the copy's root
CMP_IN_TREE_RESULTS = build/flow/results/ihp-sg13g2/bbf/$(CMP)
CMP_IN_TREE_REPORTS = build/flow/reports/ihp-sg13g2/bbf/$(CMP)
compact-signoff: axishold-tree
	cd $(AXH_TREE) && status=0; \
	signoff run signoff/bbf_$(CMP).toml $(SIGNOFF_RUN_ARGS) --out build/signoff/bbf_$(CMP) || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	bash tests/scan/run.sh $(CMP_IN_TREE_RESULTS)/6_final.odb $(CMP_IN_TREE_REPORTS)/scan_chains.txt || status=1; \
	BBF_ODB=$(CMP_IN_TREE_RESULTS)/6_final.odb BBF_CHAINS=$(CMP_IN_TREE_REPORTS)/scan_chains.txt \
		openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/scan_check.tcl || status=1; \
	BBF_ODB=$(CMP_IN_TREE_RESULTS)/6_final.odb openroad -no_init -exit -threads $(NUM_CORES) scripts/sram_clock.tcl || status=1; \
	BBF_ODB=$(CMP_IN_TREE_RESULTS)/6_final.odb BBF_CONFIG=$(CMP_CONFIG) \
		BBF_SIZING_REPORT=$(CMP_IN_TREE_REPORTS)/floorplan_size.rpt \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# Experiment: the derivative's flow to global route without the blockages at the lanes'
# used pin edges (deleted again after release 2.0's macro placement), in a flow variant
# of its own, to judge whether they are needed. Not part of the release; it reads the
# derivative's synthesis and writes nothing that the release reads.
CMP_NOBLOCK = compact_noblock
CMP_NOBLOCK_ORFS = $(CMP_ORFS) FLOW_VARIANT=$(CMP_NOBLOCK) \
	MACRO_PLACEMENT_TCL=flow/compact/experiments/macro_place_without_pin_edge_blockages.tcl
compact-noblock-grt: compact-synth
	rm -rf $(AXH_WORK)/results/ihp-sg13g2/bbf/$(CMP_NOBLOCK) $(AXH_WORK)/logs/ihp-sg13g2/bbf/$(CMP_NOBLOCK) \
		$(AXH_WORK)/reports/ihp-sg13g2/bbf/$(CMP_NOBLOCK) $(AXH_WORK)/objects/ihp-sg13g2/bbf/$(CMP_NOBLOCK)
	mkdir -p $(AXH_WORK)/results/ihp-sg13g2/bbf/$(CMP_NOBLOCK)
	cp $(CMP_RESULTS)/1_* $(AXH_WORK)/results/ihp-sg13g2/bbf/$(CMP_NOBLOCK)/
	$(CMP_NOBLOCK_ORFS) do-floorplan
	$(CMP_NOBLOCK_ORFS) do-place
	$(CMP_NOBLOCK_ORFS) do-cts
	$(CMP_NOBLOCK_ORFS) do-5_1_grt

# Release 3.0, the 150 MHz grade of release 2.0: release 1.2's RTL (the patched copy in
# build/axishold/tree) synthesized anew and implemented in release 2.0's outline, pins
# and footprint with core_clk at 6.667 ns (flow/fast). Its flow variant is fast_base and
# the repair round's variant fast, both in the copy's build folder, as for release 2.0.
# Global routing is a stage of its own, so that an attempt is judged there first.
FST = fast
FST_BASE = fast_base
FST_CONFIG = flow/fast/config.mk
FST_PERIOD = 6.667
FST_RESULTS = $(AXH_WORK)/results/ihp-sg13g2/bbf/$(FST_BASE)
FST_REPORTS = $(AXH_WORK)/reports/ihp-sg13g2/bbf/$(FST_BASE)
FST_ECO_RESULTS = $(AXH_WORK)/results/ihp-sg13g2/bbf/$(FST)
FST_ECO_REPORTS = $(AXH_WORK)/reports/ihp-sg13g2/bbf/$(FST)
FST_ECO_LOGS = $(AXH_WORK)/logs/ihp-sg13g2/bbf/$(FST)
FST_STAMPS = build/$(FST)/stamps
FST_VIEWS = $(AXH_TREE)/build/views/$(FST)
FST_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FST_CONFIG) \
	WORK_HOME=$(AXH_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(AXH_VERILOG)" FLOW_VARIANT=$(FST_BASE)
FST_SYNTH_KEY := $(shell echo $(AXH_SYNTH_KEY) $(call hash,$(CMP_CONFIG) $(FST_CONFIG)) | sha256sum | cut -c1-16)
FST_FLOW_KEY := $(shell echo $(FST_SYNTH_KEY) $(call hash,$(wildcard flow/scripts/*.tcl) $(wildcard flow/compact/*.tcl) $(wildcard flow/fast/*.tcl)) | sha256sum | cut -c1-16)
FST_ECO_KEY := $(shell echo $(FST_FLOW_KEY) $(call hash,scripts/eco.tcl) | sha256sum | cut -c1-16)
FST_BRANCH_KEY := $(shell echo $(FST_ECO_KEY) $(call hash,scripts/eco_branches.tcl scripts/eco_scan_enable.tcl constraints/bbf_fast_shift.sdc) | sha256sum | cut -c1-16)
FST_VIEWS_KEY := $(shell echo $(FST_BRANCH_KEY) $(call hash,$(VIEWS_SCRIPTS)) | sha256sum | cut -c1-16)
FST_CHECK_FLOORPLAN = BBF_CONFIG=$(FST_CONFIG) BBF_SIZING_REPORT=$(FST_REPORTS)/floorplan_size.rpt \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: fast-synth fast-floorplan fast-place fast-early fast-check-floorplan fast-cts fast-grt \
	fast-route fast-gds fast fast-branches fast-eco-gds fast-views fast-signoff fast-picture fast-function

fast-synth: $(FST_STAMPS)/synth-$(FST_SYNTH_KEY)
fast-floorplan: $(FST_STAMPS)/floorplan-$(FST_FLOW_KEY)
fast-place: $(FST_STAMPS)/place-$(FST_FLOW_KEY)
fast-cts: $(FST_STAMPS)/cts-$(FST_FLOW_KEY)
fast-grt: $(FST_STAMPS)/grt-$(FST_FLOW_KEY)
fast-route: $(FST_STAMPS)/route-$(FST_FLOW_KEY)
fast-gds: $(FST_STAMPS)/gds-$(FST_FLOW_KEY)
fast: $(FST_STAMPS)/eco-$(FST_ECO_KEY)
fast-branches: $(FST_STAMPS)/branches-$(FST_BRANCH_KEY)
fast-eco-gds: $(FST_STAMPS)/ecogds-$(FST_BRANCH_KEY)
fast-views: $(FST_STAMPS)/views-$(FST_VIEWS_KEY)

$(FST_STAMPS)/synth-$(FST_SYNTH_KEY): | axishold-tree
	rm -f $(FST_STAMPS)/synth-*
	$(FST_ORFS) clean_synth
	$(FST_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(FST_STAMPS)
	touch $@

# each stage starts from the database that the one before it saved
$(FST_STAMPS)/floorplan-$(FST_FLOW_KEY): $(FST_STAMPS)/synth-$(FST_SYNTH_KEY)
	rm -f $(FST_STAMPS)/floorplan-*
	$(FST_ORFS) clean_floorplan
	$(FST_ORFS) do-floorplan
	touch $@

$(FST_STAMPS)/place-$(FST_FLOW_KEY): $(FST_STAMPS)/floorplan-$(FST_FLOW_KEY)
	rm -f $(FST_STAMPS)/place-*
	$(FST_ORFS) clean_place
	$(FST_ORFS) do-place
	touch $@

$(FST_STAMPS)/cts-$(FST_FLOW_KEY): $(FST_STAMPS)/place-$(FST_FLOW_KEY)
	rm -f $(FST_STAMPS)/cts-*
	$(FST_ORFS) clean_cts
	$(FST_ORFS) do-cts
	touch $@

$(FST_STAMPS)/grt-$(FST_FLOW_KEY): $(FST_STAMPS)/cts-$(FST_FLOW_KEY)
	rm -f $(FST_STAMPS)/grt-* $(FST_STAMPS)/route-*
	$(FST_ORFS) clean_route
	$(FST_ORFS) do-5_1_grt
	touch $@

$(FST_STAMPS)/route-$(FST_FLOW_KEY): $(FST_STAMPS)/grt-$(FST_FLOW_KEY)
	rm -f $(FST_STAMPS)/route-*
	$(FST_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(FST_STAMPS)/gds-$(FST_FLOW_KEY): $(FST_STAMPS)/route-$(FST_FLOW_KEY)
	rm -f $(FST_STAMPS)/gds-*
	$(FST_ORFS) clean_finish
	$(FST_ORFS) do-finish
	touch $@

# the repair round on the routed grade, as for release 1.1, at the grade's period
$(FST_STAMPS)/eco-$(FST_ECO_KEY): $(FST_STAMPS)/gds-$(FST_FLOW_KEY)
	rm -rf $(FST_STAMPS)/eco-* $(FST_STAMPS)/ecogds-* $(FST_ECO_RESULTS) $(FST_ECO_REPORTS) $(FST_ECO_LOGS)
	mkdir -p $(FST_ECO_RESULTS) $(FST_ECO_REPORTS) $(FST_ECO_LOGS)
	cp $(FST_RESULTS)/1_2_yosys.v $(FST_RESULTS)/6_1_fill.sdc $(FST_ECO_RESULTS)/
	cp $(FST_REPORTS)/floorplan_size.rpt $(FST_REPORTS)/scan_chains.txt $(FST_ECO_REPORTS)/
	BBF_CORE_PERIOD=$(FST_PERIOD) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(FST_RESULTS)/6_1_fill.odb BBF_ECO_SPEF=$(FST_RESULTS)/6_final.spef \
		BBF_ECO_OUT=$(FST_ECO_RESULTS)/6_1_repair.odb BBF_ECO_REPORTS=$(FST_ECO_REPORTS) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco.tcl \
		2>&1 | tee $(FST_ECO_LOGS)/6_0_eco.log; \
		test $${PIPESTATUS[0]} -eq 0
	touch $@

# The branch round: nets that the repair round's antenna diodes put over a limit, with
# the scan controls free (the scan-enable branch to the clock gates), are rebuilt for
# their loads, and the stage fails if any net is still over a limit. The scan-enable
# round then repairs shift mode's paths from scan_en, which the flow leaves untimed,
# and fails on any that miss.
$(FST_STAMPS)/branches-$(FST_BRANCH_KEY): $(FST_STAMPS)/eco-$(FST_ECO_KEY)
	rm -f $(FST_STAMPS)/branches-* $(FST_STAMPS)/ecogds-*
	rm -rf $(FST_ECO_REPORTS)/branches
	BBF_CORE_PERIOD=$(FST_PERIOD) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(FST_ECO_RESULTS)/6_1_repair.odb BBF_ECO_SPEF=$(FST_ECO_REPORTS)/eco_after.spef \
		BBF_ECO_OUT=$(FST_ECO_RESULTS)/6_1_branches.odb BBF_ECO_REPORTS=$(FST_ECO_REPORTS)/branches \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco_branches.tcl \
		2>&1 | tee $(FST_ECO_LOGS)/6_0_branches.log; \
		test $${PIPESTATUS[0]} -eq 0
	BBF_CORE_PERIOD=$(FST_PERIOD) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(FST_ECO_RESULTS)/6_1_branches.odb BBF_ECO_SPEF=$(FST_ECO_REPORTS)/branches/branches_after.spef \
		BBF_ECO_OUT=$(FST_ECO_RESULTS)/6_1_fill.odb BBF_ECO_REPORTS=$(FST_ECO_REPORTS)/branches \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco_scan_enable.tcl \
		2>&1 | tee $(FST_ECO_LOGS)/6_0_scan_enable.log; \
		test $${PIPESTATUS[0]} -eq 0
	touch $@

$(FST_STAMPS)/ecogds-$(FST_BRANCH_KEY): $(FST_STAMPS)/branches-$(FST_BRANCH_KEY)
	rm -f $(FST_STAMPS)/ecogds-*
	$(FST_ORFS) FLOW_VARIANT=$(FST) do-6_report do-gds
	touch $@

# the grade's flow to global placement with the early sign-off and the floorplan check
fast-early: fast-place
	cd $(AXH_TREE) && signoff run signoff/bbf_$(FST).toml --early build/flow/results/ihp-sg13g2/bbf/$(FST_BASE)/3_place.odb \
		--out build/signoff/bbf_$(FST).early

fast-check-floorplan: fast-place
	BBF_ODB=$(FST_RESULTS)/3_place.odb $(FST_CHECK_FLOORPLAN)

# the design description and the bench at the grade's period, from the patched tree
fast-function: axishold-tree
	cd $(AXH_TREE) && signoff run signoff/bbf_$(FST).toml --only design,bench --out build/signoff/bbf_$(FST).function

$(FST_STAMPS)/views-$(FST_VIEWS_KEY): $(FST_STAMPS)/ecogds-$(FST_BRANCH_KEY)
	rm -rf $(FST_STAMPS)/views-* $(FST_VIEWS)
	mkdir -p $(FST_VIEWS)
	for corner in slow typ fast; do \
		BBF_CORE_PERIOD=$(FST_PERIOD) BBF_SIGNOFF_CONFIG=signoff/bbf_fast.toml BBF_CORNER=$$corner BBF_VIEWS_DIR=$(FST_VIEWS) BBF_ODB=$(FST_ECO_RESULTS)/6_final.odb BBF_SPEF=$(FST_ECO_RESULTS)/6_final.spef \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/views.tcl || exit 1; \
		BBF_CORE_PERIOD=$(FST_PERIOD) bash scripts/views_models.sh $$corner $(FST_VIEWS) $(FST_ECO_RESULTS)/6_final.odb $(FST_ECO_RESULTS)/6_final.spef $(NUM_CORES) || exit 1; \
	done
	cp $(FST_ECO_RESULTS)/6_final.gds $(FST_VIEWS)/bbf.gds
	touch $@

# sign-off of the grade and the project's own checks on its database, from the copy's root
FST_IN_TREE_RESULTS = build/flow/results/ihp-sg13g2/bbf/$(FST)
FST_IN_TREE_REPORTS = build/flow/reports/ihp-sg13g2/bbf/$(FST)
fast-signoff: axishold-tree
	cd $(AXH_TREE) && status=0; export BBF_CORE_PERIOD=$(FST_PERIOD); \
	signoff run signoff/bbf_$(FST).toml $(SIGNOFF_RUN_ARGS) --out build/signoff/bbf_$(FST) || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	bash tests/scan/run.sh $(FST_IN_TREE_RESULTS)/6_final.odb $(FST_IN_TREE_REPORTS)/scan_chains.txt || status=1; \
	BBF_ODB=$(FST_IN_TREE_RESULTS)/6_final.odb BBF_CHAINS=$(FST_IN_TREE_REPORTS)/scan_chains.txt \
		openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/scan_check.tcl || status=1; \
	BBF_SRAM_CLOCK_NOT_LATE=1 BBF_ODB=$(FST_IN_TREE_RESULTS)/6_final.odb \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/sram_clock.tcl || status=1; \
	BBF_ODB=$(FST_IN_TREE_RESULTS)/6_final.odb BBF_CONFIG=$(FST_CONFIG) \
		BBF_SIZING_REPORT=$(FST_IN_TREE_REPORTS)/floorplan_size.rpt \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# layout picture of the grade
fast-picture: $(FST_STAMPS)/ecogds-$(FST_BRANCH_KEY)
	mkdir -p build/$(FST)
	klayout -zz -rd layout=$(FST_ECO_RESULTS)/6_final.def -rd routed=1 -rd out=build/$(FST)/routed.png -rd width=900 -r scripts/layout_picture.py

# Release 3.1, the 150 MHz grade at release 2.0's power: release 3.0's RTL (the patched
# copy in build/axishold/tree) with the clock gates of eco/low_power/rtl.patch, in a copy
# of its own (build/low_power/tree), implemented in release 3.0's outline, pins and period
# with release 3.0's flow and a tree of its own (flow/low_power). Its flow variant is
# low_power_base and the repair round's variant low_power, both in the copy's build
# folder, so that its sign-off and own checks run from the copy's root as release 3.0's do.
LPW = low_power
LPW_BASE = low_power_base
LPW_TREE = build/$(LPW)/tree
LPW_WORK = $(LPW_TREE)/build/flow
LPW_CONFIG = flow/low_power/config.mk
LPW_RESULTS = $(LPW_WORK)/results/ihp-sg13g2/bbf/$(LPW_BASE)
LPW_REPORTS = $(LPW_WORK)/reports/ihp-sg13g2/bbf/$(LPW_BASE)
LPW_ECO_RESULTS = $(LPW_WORK)/results/ihp-sg13g2/bbf/$(LPW)
LPW_ECO_REPORTS = $(LPW_WORK)/reports/ihp-sg13g2/bbf/$(LPW)
LPW_ECO_LOGS = $(LPW_WORK)/logs/ihp-sg13g2/bbf/$(LPW)
LPW_STAMPS = build/$(LPW)/stamps
LPW_VIEWS = $(LPW_TREE)/build/views/$(LPW)
LPW_VERILOG = $(addprefix $(LPW_TREE)/,$(VERILOG_FILES))
LPW_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(LPW_CONFIG) \
	WORK_HOME=$(LPW_WORK) NUM_CORES=$(NUM_CORES) VERILOG_FILES="$(LPW_VERILOG)" FLOW_VARIANT=$(LPW_BASE)
LPW_SYNTH_KEY := $(shell echo $(AXH_SYNTH_KEY) $(call hash,eco/$(LPW)/rtl.patch $(CMP_CONFIG) $(FST_CONFIG) $(LPW_CONFIG)) | sha256sum | cut -c1-16)
LPW_FLOW_KEY := $(shell echo $(LPW_SYNTH_KEY) $(call hash,$(wildcard flow/scripts/*.tcl) $(wildcard flow/compact/*.tcl) $(wildcard flow/fast/*.tcl) $(wildcard flow/low_power/*.tcl)) | sha256sum | cut -c1-16)
LPW_ECO_KEY := $(shell echo $(LPW_FLOW_KEY) $(call hash,scripts/eco.tcl) | sha256sum | cut -c1-16)
LPW_BRANCH_KEY := $(shell echo $(LPW_ECO_KEY) $(call hash,scripts/eco_branches.tcl scripts/eco_scan_enable.tcl constraints/bbf_fast_shift.sdc) | sha256sum | cut -c1-16)
# DRC points ("x y" in um) from the sign-off of the routed database, whose nets the
# closing round reroutes
LPW_CLOSE_DRC =
LPW_CLOSE_KEY := $(shell echo $(LPW_BRANCH_KEY) $(call hash,scripts/eco_close.tcl) "$(LPW_CLOSE_DRC)" | sha256sum | cut -c1-16)
LPW_VIEWS_KEY := $(shell echo $(LPW_CLOSE_KEY) $(call hash,$(VIEWS_SCRIPTS)) | sha256sum | cut -c1-16)
LPW_CHECK_FLOORPLAN = BBF_CONFIG=$(LPW_CONFIG) BBF_SIZING_REPORT=$(LPW_REPORTS)/floorplan_size.rpt \
	openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

.PHONY: low-power-tree low-power-synth low-power-floorplan low-power-place low-power-early \
	low-power-check-floorplan low-power-cts low-power-grt low-power-route low-power-gds low-power \
	low-power-branches low-power-close low-power-eco-gds low-power-views low-power-signoff low-power-picture \
	low-power-function low-power-lockstep low-power-sram-controls

# The copy is renewed on every call from release 3.0's, and its build folder stays. It
# holds release 3.0's RTL in reference/release-3.0 for the lockstep comparison.
low-power-tree: axishold-tree
	mkdir -p $(LPW_TREE)
	rsync -a --delete --exclude /build $(AXH_TREE)/ $(LPW_TREE)/
	patch -s -p1 -d $(LPW_TREE) < eco/$(LPW)/rtl.patch
	mkdir -p $(LPW_TREE)/build
	cp $(AXH_TREE)/build/design_fast.json $(LPW_TREE)/build/design_fast.json
	mkdir -p $(LPW_TREE)/reference/release-3.0
	cp -r $(AXH_TREE)/rtl $(LPW_TREE)/reference/release-3.0/

low-power-synth: $(LPW_STAMPS)/synth-$(LPW_SYNTH_KEY)
low-power-floorplan: $(LPW_STAMPS)/floorplan-$(LPW_FLOW_KEY)
low-power-place: $(LPW_STAMPS)/place-$(LPW_FLOW_KEY)
low-power-cts: $(LPW_STAMPS)/cts-$(LPW_FLOW_KEY)
low-power-grt: $(LPW_STAMPS)/grt-$(LPW_FLOW_KEY)
low-power-route: $(LPW_STAMPS)/route-$(LPW_FLOW_KEY)
low-power-gds: $(LPW_STAMPS)/gds-$(LPW_FLOW_KEY)
low-power: $(LPW_STAMPS)/eco-$(LPW_ECO_KEY)
low-power-branches: $(LPW_STAMPS)/branches-$(LPW_BRANCH_KEY)
low-power-close: $(LPW_STAMPS)/close-$(LPW_CLOSE_KEY)
low-power-eco-gds: $(LPW_STAMPS)/ecogds-$(LPW_CLOSE_KEY)
low-power-views: $(LPW_STAMPS)/views-$(LPW_VIEWS_KEY)

$(LPW_STAMPS)/synth-$(LPW_SYNTH_KEY): | low-power-tree
	rm -f $(LPW_STAMPS)/synth-*
	$(LPW_ORFS) clean_synth
	$(LPW_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	mkdir -p $(LPW_STAMPS)
	touch $@

# each stage starts from the database that the one before it saved
$(LPW_STAMPS)/floorplan-$(LPW_FLOW_KEY): $(LPW_STAMPS)/synth-$(LPW_SYNTH_KEY)
	rm -f $(LPW_STAMPS)/floorplan-*
	$(LPW_ORFS) clean_floorplan
	$(LPW_ORFS) do-floorplan
	touch $@

$(LPW_STAMPS)/place-$(LPW_FLOW_KEY): $(LPW_STAMPS)/floorplan-$(LPW_FLOW_KEY)
	rm -f $(LPW_STAMPS)/place-*
	$(LPW_ORFS) clean_place
	$(LPW_ORFS) do-place
	touch $@

$(LPW_STAMPS)/cts-$(LPW_FLOW_KEY): $(LPW_STAMPS)/place-$(LPW_FLOW_KEY)
	rm -f $(LPW_STAMPS)/cts-*
	$(LPW_ORFS) clean_cts
	$(LPW_ORFS) do-cts
	touch $@

$(LPW_STAMPS)/grt-$(LPW_FLOW_KEY): $(LPW_STAMPS)/cts-$(LPW_FLOW_KEY)
	rm -f $(LPW_STAMPS)/grt-* $(LPW_STAMPS)/route-*
	$(LPW_ORFS) clean_route
	$(LPW_ORFS) do-5_1_grt
	touch $@

$(LPW_STAMPS)/route-$(LPW_FLOW_KEY): $(LPW_STAMPS)/grt-$(LPW_FLOW_KEY)
	rm -f $(LPW_STAMPS)/route-*
	$(LPW_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(LPW_STAMPS)/gds-$(LPW_FLOW_KEY): $(LPW_STAMPS)/route-$(LPW_FLOW_KEY)
	rm -f $(LPW_STAMPS)/gds-*
	$(LPW_ORFS) clean_finish
	$(LPW_ORFS) do-finish
	touch $@

# the repair round, the branch round and the scan-enable round, as for release 3.0
$(LPW_STAMPS)/eco-$(LPW_ECO_KEY): $(LPW_STAMPS)/gds-$(LPW_FLOW_KEY)
	rm -rf $(LPW_STAMPS)/eco-* $(LPW_STAMPS)/ecogds-* $(LPW_ECO_RESULTS) $(LPW_ECO_REPORTS) $(LPW_ECO_LOGS)
	mkdir -p $(LPW_ECO_RESULTS) $(LPW_ECO_REPORTS) $(LPW_ECO_LOGS)
	cp $(LPW_RESULTS)/1_2_yosys.v $(LPW_RESULTS)/6_1_fill.sdc $(LPW_ECO_RESULTS)/
	cp $(LPW_REPORTS)/floorplan_size.rpt $(LPW_REPORTS)/scan_chains.txt $(LPW_ECO_REPORTS)/
	BBF_CORE_PERIOD=$(FST_PERIOD) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(LPW_RESULTS)/6_1_fill.odb BBF_ECO_SPEF=$(LPW_RESULTS)/6_final.spef \
		BBF_ECO_OUT=$(LPW_ECO_RESULTS)/6_1_repair.odb BBF_ECO_REPORTS=$(LPW_ECO_REPORTS) \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco.tcl \
		2>&1 | tee $(LPW_ECO_LOGS)/6_0_eco.log; \
		test $${PIPESTATUS[0]} -eq 0
	touch $@

$(LPW_STAMPS)/branches-$(LPW_BRANCH_KEY): $(LPW_STAMPS)/eco-$(LPW_ECO_KEY)
	rm -f $(LPW_STAMPS)/branches-* $(LPW_STAMPS)/ecogds-*
	rm -rf $(LPW_ECO_REPORTS)/branches
	BBF_CORE_PERIOD=$(FST_PERIOD) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(LPW_ECO_RESULTS)/6_1_repair.odb BBF_ECO_SPEF=$(LPW_ECO_REPORTS)/eco_after.spef \
		BBF_ECO_OUT=$(LPW_ECO_RESULTS)/6_1_branches.odb BBF_ECO_REPORTS=$(LPW_ECO_REPORTS)/branches \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco_branches.tcl \
		2>&1 | tee $(LPW_ECO_LOGS)/6_0_branches.log; \
		test $${PIPESTATUS[0]} -eq 0
	BBF_CORE_PERIOD=$(FST_PERIOD) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
		BBF_ECO_IN=$(LPW_ECO_RESULTS)/6_1_branches.odb BBF_ECO_SPEF=$(LPW_ECO_REPORTS)/branches/branches_after.spef \
		BBF_ECO_OUT=$(LPW_ECO_RESULTS)/6_1_scan_enable.odb BBF_ECO_REPORTS=$(LPW_ECO_REPORTS)/branches \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco_scan_enable.tcl \
		2>&1 | tee $(LPW_ECO_LOGS)/6_0_scan_enable.log; \
		test $${PIPESTATUS[0]} -eq 0
	touch $@

# the closing round: late SRAM clock pins' buffers moved up the tree, slow drivers and
# clock drivers sized up, repair, and the nets at the DRC points rerouted
$(LPW_STAMPS)/close-$(LPW_CLOSE_KEY): $(LPW_STAMPS)/branches-$(LPW_BRANCH_KEY)
	rm -f $(LPW_STAMPS)/close-* $(LPW_STAMPS)/ecogds-*
	rm -rf $(LPW_ECO_REPORTS)/close
	BBF_CORE_PERIOD=$(FST_PERIOD) MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 BBF_CLOSE_DRC="$(LPW_CLOSE_DRC)" \
		BBF_ECO_IN=$(LPW_ECO_RESULTS)/6_1_scan_enable.odb BBF_ECO_SPEF=$(LPW_ECO_REPORTS)/branches/shift_after.spef \
		BBF_ECO_OUT=$(LPW_ECO_RESULTS)/6_1_fill.odb BBF_ECO_REPORTS=$(LPW_ECO_REPORTS)/close \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/eco_close.tcl \
		2>&1 | tee $(LPW_ECO_LOGS)/6_0_close.log; \
		test $${PIPESTATUS[0]} -eq 0
	touch $@

$(LPW_STAMPS)/ecogds-$(LPW_CLOSE_KEY): $(LPW_STAMPS)/close-$(LPW_CLOSE_KEY)
	rm -f $(LPW_STAMPS)/ecogds-*
	$(LPW_ORFS) FLOW_VARIANT=$(LPW) do-6_report do-gds
	touch $@

# the flow to global placement with the early sign-off and the floorplan check
low-power-early: low-power-place
	cd $(LPW_TREE) && signoff run signoff/bbf_$(LPW).toml --early build/flow/results/ihp-sg13g2/bbf/$(LPW_BASE)/3_place.odb \
		--out build/signoff/bbf_$(LPW).early

low-power-check-floorplan: low-power-place
	BBF_ODB=$(LPW_RESULTS)/3_place.odb $(LPW_CHECK_FLOORPLAN)

# the design description, the bench and the extra benches with their coverage at the
# grade's period, from the copy
low-power-function: low-power-tree
	cd $(LPW_TREE) && signoff run signoff/bbf_$(LPW).toml --only design,bench,coverage --out build/signoff/bbf_$(LPW).function

# release 3.1 against release 3.0 in lockstep under the bench, every output at every edge
low-power-lockstep: low-power-tree
	cd $(LPW_TREE) && bash tests/lockstep/run.sh

# release 3.1's SRAM control and address inputs, reached only from registers that a
# reset changes at a clock edge
low-power-sram-controls: low-power-tree
	cd $(LPW_TREE) && bash tests/sram_controls/run.sh

$(LPW_STAMPS)/views-$(LPW_VIEWS_KEY): $(LPW_STAMPS)/ecogds-$(LPW_CLOSE_KEY)
	rm -rf $(LPW_STAMPS)/views-* $(LPW_VIEWS)
	mkdir -p $(LPW_VIEWS)
	for corner in slow typ fast; do \
		BBF_CORE_PERIOD=$(FST_PERIOD) BBF_SIGNOFF_CONFIG=signoff/bbf_low_power.toml BBF_CORNER=$$corner BBF_VIEWS_DIR=$(LPW_VIEWS) BBF_ODB=$(LPW_ECO_RESULTS)/6_final.odb BBF_SPEF=$(LPW_ECO_RESULTS)/6_final.spef \
			openroad -no_init -exit -threads $(NUM_CORES) scripts/views.tcl || exit 1; \
		BBF_CORE_PERIOD=$(FST_PERIOD) bash scripts/views_models.sh $$corner $(LPW_VIEWS) $(LPW_ECO_RESULTS)/6_final.odb $(LPW_ECO_RESULTS)/6_final.spef $(NUM_CORES) || exit 1; \
	done
	cp $(LPW_ECO_RESULTS)/6_final.gds $(LPW_VIEWS)/bbf.gds
	touch $@

# sign-off of release 3.1 and the project's own checks on its database, from the copy's root
LPW_IN_TREE_RESULTS = build/flow/results/ihp-sg13g2/bbf/$(LPW)
LPW_IN_TREE_REPORTS = build/flow/reports/ihp-sg13g2/bbf/$(LPW)
low-power-signoff: low-power-tree
	cd $(LPW_TREE) && status=0; export BBF_CORE_PERIOD=$(FST_PERIOD); \
	signoff run signoff/bbf_$(LPW).toml $(SIGNOFF_RUN_ARGS) --out build/signoff/bbf_$(LPW) || status=1; \
	bash tests/xcheck/run.sh || status=1; \
	bash tests/sram_controls/run.sh || status=1; \
	bash tests/sram_controls/run.sh --netlist $(LPW_IN_TREE_RESULTS)/6_final.v || status=1; \
	bash tests/scan/run.sh $(LPW_IN_TREE_RESULTS)/6_final.odb $(LPW_IN_TREE_REPORTS)/scan_chains.txt || status=1; \
	BBF_ODB=$(LPW_IN_TREE_RESULTS)/6_final.odb BBF_CHAINS=$(LPW_IN_TREE_REPORTS)/scan_chains.txt \
		openroad -no_init -exit -threads $(NUM_CORES) flow/scripts/scan_check.tcl || status=1; \
	BBF_SRAM_CLOCK_NOT_LATE=1 BBF_ODB=$(LPW_IN_TREE_RESULTS)/6_final.odb \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/sram_clock.tcl || status=1; \
	BBF_ODB=$(LPW_IN_TREE_RESULTS)/6_final.odb BBF_CONFIG=$(LPW_CONFIG) \
		BBF_SIZING_REPORT=$(LPW_IN_TREE_REPORTS)/floorplan_size.rpt \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl || status=1; \
	exit $$status

# layout picture of release 3.1
low-power-picture: $(LPW_STAMPS)/ecogds-$(LPW_CLOSE_KEY)
	mkdir -p build/$(LPW)
	klayout -zz -rd layout=$(LPW_ECO_RESULTS)/6_final.def -rd routed=1 -rd out=build/$(LPW)/routed.png -rd width=900 -r scripts/layout_picture.py
