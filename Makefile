# ==============================================================================
# Makefile    Pantino-ROI build from RTL to hand-off views
# ==============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
THREADS      ?= 4
PYTHON       ?= python3
SIGNOFF      ?= signoff

ORFS          = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile
PLATFORM_DIR  = $(FLOW_HOME)/platforms/ihp-sg13g2

export TMPDIR ?= /tmp

# ==============================================================================
# Lane partition
# ==============================================================================

LANE_BUILD   ?= build/roi_lane
LANE_RESULTS  = $(LANE_BUILD)/results
LANE_REPORTS  = $(LANE_BUILD)/reports
LANE_RTL     ?= $(shell $(PYTHON) flow/common/design_files.py designs/roi_lane.json)
LANE_ORFS     = $(ORFS) DESIGN_CONFIG=flow/roi_lane/config.mk LANE_BUILD=$(LANE_BUILD) \
                WORK_HOME=$(LANE_BUILD) LOG_DIR=$(LANE_BUILD)/logs OBJECTS_DIR=$(LANE_BUILD)/objects \
                REPORTS_DIR=$(LANE_REPORTS) RESULTS_DIR=$(LANE_RESULTS) NUM_CORES=$(THREADS) \
                VERILOG_FILES="$(LANE_RTL)"
LANE_LEFS     = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
LANE_SETTINGS = flow/roi_lane/config.mk flow/common/ihp.mk
LANE_SDC      = constraints/roi_lane.sdc constraints/roi_modes.sdc

lane: lane-final

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage depends on a stamp of its inputs' contents, so that a checkout
# laid anew with new dates redoes nothing. ORFS runs the stages themselves
# unconditionally (do-*), in the order kept here.
LANE_STAMPS   = $(LANE_BUILD)/stamps
TOOLS        := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)
STAMP         = $(PYTHON) flow/common/stamp.py

$(LANE_STAMPS)/%.sha256: FORCE
	$(STAMP) $@ $(LANE_STAGE_INPUTS_$*) -- $* "$(TOOLS)" "$(LANE_RTL)" "$(filter-out THREADS=% LANE_VIEW_SOURCE=% PYTHON=% SIGNOFF=%,$(MAKEOVERRIDES))"

LANE_STAGE_INPUTS_synth     = $(LANE_RTL) designs/roi_lane.json $(LANE_SDC) $(LANE_SETTINGS) \
                              flow/common/design_files.py
LANE_STAGE_INPUTS_plan      = flow/roi_lane/floorplan.py
LANE_STAGE_INPUTS_floorplan = flow/roi_lane/floorplan.tcl flow/roi_lane/keepout.tcl flow/roi_lane/pdn.tcl \
                              flow/common/scan_swap.tcl flow/common/tracks.tcl flow/common/fastroute.tcl
LANE_STAGE_INPUTS_gp        = flow/common/post_global_place.tcl flow/common/scan_stitch.tcl
LANE_STAGE_INPUTS_cts       = flow/common/post_cts.tcl

$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sha256
	$(LANE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(LANE_RESULTS)/lane_plan.tcl: $(LANE_RESULTS)/1_synth.odb $(LANE_STAMPS)/plan.sha256
	$(PYTHON) flow/roi_lane/floorplan.py --netlist $(LANE_RESULTS)/1_2_yosys.v --lef $(LANE_LEFS) \
	  --out-mk $(LANE_RESULTS)/lane_outline.mk --out-tcl $@ --out-json $(LANE_RESULTS)/lane_plan.json

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/lane_plan.tcl $(LANE_STAMPS)/floorplan.sha256
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_STAMPS)/gp.sha256
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_STAMPS)/cts.sha256
	$(LANE_ORFS) do-cts

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/4_cts.odb
	$(LANE_ORFS) do-route

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish

lane-synth:     $(LANE_RESULTS)/1_synth.odb
lane-plan:      $(LANE_RESULTS)/lane_plan.tcl
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-gp:        $(LANE_RESULTS)/3_3_place_gp.odb
lane-place:     $(LANE_RESULTS)/3_place.odb
lane-cts:       $(LANE_RESULTS)/4_cts.odb
lane-route:     $(LANE_RESULTS)/5_route.odb
lane-final:     $(LANE_RESULTS)/6_final.odb

# timing, cells and congestion of the placed lane
lane-report: $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) REPORT_ODB=3_place.odb REPORT_SDC=3_place.sdc REPORT_FILE=$(LANE_REPORTS)/placed.rpt \
	  RUN_LOG_NAME_STEM=report_placed run RUN_SCRIPT=flow/common/report_placed.tcl

# abstract LEF and timing views for the top, one corner a session
LANE_VIEW_SOURCE ?= 6_final

lane-views: $(LANE_RESULTS)/$(LANE_VIEW_SOURCE).odb
	for corner in slow typ fast; do \
	  $(LANE_ORFS) CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=$(LANE_VIEW_SOURCE) VIEW_DIR=$(LANE_BUILD)/views \
	    RUN_LOG_NAME_STEM=views_$$corner run RUN_SCRIPT=flow/common/views.tcl || exit 1; \
	done

# placed lane as a picture
lane-picture: $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) DEF_ODB=$(LANE_RESULTS)/3_place.odb DEF_OUT=$(LANE_RESULTS)/3_place.def \
	  RUN_LOG_NAME_STEM=write_def run RUN_SCRIPT=flow/common/write_def.tcl
	klayout -zz -r flow/common/picture.py -rd def=$(LANE_RESULTS)/3_place.def -rd png=$(LANE_REPORTS)/3_place.png \
	  -rd lefs="$(LANE_LEFS)"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# the flow's own gate on the globally placed lane
lane-gate: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) GATE_ODB=3_3_place_gp.odb GATE_REPORT=$(LANE_REPORTS)/gate.rpt \
	  RUN_LOG_NAME_STEM=gate run RUN_SCRIPT=flow/common/gate.tcl

lane-check: $(LANE_RESULTS)/3_3_place_gp.odb
	$(LANE_ORFS) DEF_ODB=$(LANE_RESULTS)/3_3_place_gp.odb DEF_OUT=$(LANE_RESULTS)/3_3_place_gp.def \
	  RUN_LOG_NAME_STEM=write_def run RUN_SCRIPT=flow/common/write_def.tcl
	$(PYTHON) tests/cases/check_floorplan.py --def $(LANE_RESULTS)/3_3_place_gp.def \
	  --plan $(LANE_RESULTS)/lane_plan.json --config flow/roi_lane/config.mk --stage global

lane-early: $(LANE_RESULTS)/3_3_place_gp.odb
	$(SIGNOFF) run signoff/roi_lane.toml -j $(THREADS) --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(LANE_BUILD)/early

lane-ci: lane-gate lane-check lane-early

lane-clean:
	rm -rf $(LANE_BUILD)

FORCE:
