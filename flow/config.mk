export DESIGN_NAME = bbf
export DESIGN_NICKNAME = bbf
export PLATFORM = ihp-sg13g2

export VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
export SDC_FILE = constraints/bbf_func.sdc
# the flow unsets SDC_FILE after synthesis; hooks that read the constraints again use this
export BBF_SDC_FILE = $(SDC_FILE)

# sram macros from the pdk
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# corners: repair at slow and fast, synthesis maps against slow
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang
# keep marked registers apart and map register arrays word by word (see the script)
export SYNTH_CANONICALIZE_TCL = flow/scripts/synth_canonicalize.tcl

# floorplan
# lane count of the rtl top, which the floorplan and its check expect
export BBF_LANES = 3
export BBF_CORE_UTILIZATION = 56
export BBF_ASPECT_RATIO = 1.5
export BBF_CORE_MARGIN = 17.5
# die fixed at RTL freeze (run r07), 2,020,314 um2
export BBF_FROZEN_DIE = 1740.96 1160.46
export BBF_MACRO_HALO = 10
export BBF_LANE_CHANNEL = 20
export BBF_HISTORY_CHANNEL = 90
export PRE_FLOORPLAN_TCL = flow/scripts/floorplan_size.tcl
export POST_FLOORPLAN_TCL = flow/scripts/scan_replace.tcl
export MAKE_TRACKS = flow/scripts/make_tracks.tcl
export FASTROUTE_TCL = flow/scripts/fastroute.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macro_place.tcl
export PDN_TCL = flow/scripts/pdn.tcl
# parasitics at the sign-off's corners: estimates (flow/scripts/bbf_rc.tcl) and the
# extraction rules that the sign-off uses
export LAYER_PARASITICS_FILE = flow/scripts/layer_rc.tcl
export RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# pins
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PRE_IO_PLACEMENT_TCL = flow/scripts/pin_place.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = flow/scripts/place_repair.tcl
export HOLD_SLACK_MARGIN = 0.05
export SETUP_SLACK_MARGIN = 0.05
# Slew and capacitance are repaired 20% under their limits: detailed routing made one
# read-select net 1,016 um long where global routing had about 600 (run r08).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = flow/scripts/cts_prepare.tcl
export POST_CTS_TCL = flow/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# routing
export POST_GLOBAL_ROUTE_TCL = flow/scripts/route_antennas.tcl
# the flow's own repair after global routing has no ratio margin
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# finishing
# the final report reads the extraction again at each corner's capacitance
export POST_FINAL_REPORT_TCL = flow/scripts/final_corners.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
