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

lane: lane-eco

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage depends on a stamp of its inputs' contents, so that a checkout
# laid anew with new dates redoes nothing. ORFS runs the stages themselves
# unconditionally (do-*), in the order kept here.
LANE_STAMPS   = $(LANE_BUILD)/stamps
TOOLS        := $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)
STAMP         = $(PYTHON) flow/common/stamp.py
# command-line settings that change no stage's result
NOT_STAGE_SETTINGS = THREADS=% SIDE_THREADS=% CHECK_THREADS=% GDS_THREADS=% PYTHON=% SIGNOFF=% LANE_VIEW_SOURCE=% TOP_ROUTE=% TOP_REPORT_MODE=% \
                     SIGNOFF_OUT=% SIGNOFF_RECORD=% FLAT_OUT=% LEVELS_OUT=% CI_OUT=% TOP_ECO_ANTENNA_ROUNDS=% TOP_ECO_ROUTE_ANTENNA_ROUNDS=% \
                     TOP_ECO_THREADS=% HANDOFF=%

$(LANE_STAMPS)/%.sha256: FORCE
	$(STAMP) $@ $(LANE_STAGE_INPUTS_$*) -- $* "$(TOOLS)" "$(LANE_RTL)" "$(filter-out $(NOT_STAGE_SETTINGS),$(MAKEOVERRIDES))"

LANE_STAGE_INPUTS_synth     = $(LANE_RTL) designs/roi_lane.json $(LANE_SDC) $(LANE_SETTINGS) \
                              flow/common/design_files.py flow/roi_lane/synth_names.tcl
LANE_STAGE_INPUTS_plan      = flow/roi_lane/floorplan.py
LANE_STAGE_INPUTS_floorplan = flow/roi_lane/floorplan.tcl flow/roi_lane/keepout.tcl flow/roi_lane/pdn.tcl \
                              flow/common/scan_swap.tcl flow/common/tracks.tcl flow/common/fastroute.tcl
LANE_STAGE_INPUTS_gp        = flow/common/post_global_place.tcl flow/common/scan_stitch.tcl flow/common/lockup.tcl
LANE_STAGE_INPUTS_cts       = flow/common/post_cts.tcl flow/roi_lane/pre_cts.tcl flow/roi_lane/post_cts.tcl \
                              flow/roi_lane/clock_balance.tcl flow/roi_lane/clock_tree.tcl flow/common/clock_stage.tcl \
                              flow/common/scan_lockups.tcl flow/common/lockup.tcl
LANE_STAGE_INPUTS_route     = flow/common/edge_diodes.tcl flow/roi_lane/pre_route.tcl flow/roi_lane/post_grt.tcl \
                              flow/roi_lane/clock_balance.tcl flow/common/clock_stage.tcl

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

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_STAMPS)/route.sha256
	$(LANE_ORFS) do-5_1_grt

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_ORFS) do-gds

lane-synth:     $(LANE_RESULTS)/1_synth.odb
lane-plan:      $(LANE_RESULTS)/lane_plan.tcl
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-gp:        $(LANE_RESULTS)/3_3_place_gp.odb
lane-place:     $(LANE_RESULTS)/3_place.odb
lane-cts:       $(LANE_RESULTS)/4_cts.odb
# Two repairs of the routed lane, each timed on sign-off's extraction of the
# database before it (eco_spef.tcl); each is finished in a folder of its own.
# The edit stage saves its database (eco_placed.odb) and ends; routing runs
# in a new session.
LANE_REL       = ../$(notdir $(LANE_BUILD))
LANE_ECO       = $(LANE_BUILD)/eco
LANE_ECO2      = $(LANE_BUILD)/eco2
LANE_ECO3      = $(LANE_BUILD)/eco3
lane_eco_orfs  = $(ORFS) DESIGN_CONFIG=flow/roi_lane/config.mk LANE_BUILD=$(LANE_BUILD) \
                 WORK_HOME=$(1) LOG_DIR=$(1)/logs OBJECTS_DIR=$(1)/objects \
                 REPORTS_DIR=$(1)/reports RESULTS_DIR=$(1)/results NUM_CORES=$(THREADS) \
                 VERILOG_FILES="$(LANE_RTL)"
# $(1): the round's folder, $(2): the source's results, $(3): the same below
# build/roi_lane, $(4): settings of the edit and route sessions
define lane_eco_edit
	mkdir -p $(1)/results $(1)/reports $(1)/logs $(1)/objects
	$(SIGNOFF) run signoff/roi_lane.toml -j $(THREADS) --only parasitics -D lane_results=$(3) --out $(1)/extraction
	$(call lane_eco_orfs,$(1)) ECO_SOURCE=$(2) ECO_RESULTS=$(1)/results ECO_SPEF_DIR=$(1)/extraction/parasitics \
	  ECO_START=edit $(4) RUN_LOG_NAME_STEM=eco_spef_edit run RUN_SCRIPT=flow/common/eco_spef.tcl
endef
define lane_eco_route
	rm -f $(1)/objects/eco_free_pins.txt
	$(call lane_eco_orfs,$(1)) ECO_SOURCE=$(2) ECO_RESULTS=$(1)/results ECO_SPEF_DIR=$(1)/extraction/parasitics \
	  ECO_START=route $(4) RUN_LOG_NAME_STEM=eco_spef_route run RUN_SCRIPT=flow/common/eco_spef.tcl
endef
define lane_eco_finish
	cp $(LANE_RESULTS)/lane_outline.mk $(LANE_RESULTS)/lane_plan.tcl $(1)/results/
	cp $(1)/results/6_1_fill.sdc $(1)/results/6_final.sdc
	$(call lane_eco_orfs,$(1)) do-6_report do-gds
endef

# Both rounds route the whole lane afresh (ECO_ROUTE_FRESH). An incremental
# route, which keeps the wires of untouched nets, stopped with DRT-1231 (a
# pin without an access point) in its first passes in every session tried:
# the second round of lane-14 on three pins, and the first round of the
# rebuilt lane on three others, also after the wires around them were
# removed. The fresh route reached 0 violations in 27 minutes at 8 threads.
LANE_ECO1_SETTINGS = ECO_ROUTE_FRESH=1
# A fresh route moves every net, so the second round gives a strong driver to
# every net that crosses a bank pair with under 1.5 ns of slack or over
# 0.15 pF (ECO_CROSSING_SLACK, ECO_CROSSING_CAP), not only to those slow on
# the last route, and repairs with wider margins: on lane-15 such a round
# (trial eco3b) read -0.032 ns in sign-off's slack check against -0.152 ns,
# and one slew miss against 14.
LANE_ECO2_SETTINGS = ECO_ROUTE_FRESH=1 ECO_CROSSING_SLACK=1.5 ECO_CROSSING_CAP=0.15 \
                     ECO_SETUP_MARGIN=0.25 ECO_SLEW_MARGIN=25 ECO_CAP_MARGIN=25
# A third round, as the second, whose global routes are repaired 20% below
# the antenna rule: lane-16 kept four antenna nets, and one slew miss that
# this round's repair sees on its extraction.
LANE_ECO3_SETTINGS = $(LANE_ECO2_SETTINGS) ECO_ANTENNA_MARGIN=20
# the repaired lane that the top and sign-off take: the second round with
# buffers beside far macro pins (eco_pins below)
LANE_FINAL     = $(LANE_ECO_PINS)
LANE_STAGE_INPUTS_eco       = flow/common/eco_spef.tcl
LANE_STAGE_INPUTS_eco2      = flow/common/eco_spef.tcl
LANE_STAGE_INPUTS_eco3      = flow/common/eco_spef.tcl

$(LANE_ECO)/objects/eco_placed.odb: $(LANE_RESULTS)/6_final.gds $(LANE_STAMPS)/eco.sha256
	$(call lane_eco_edit,$(LANE_ECO),$(LANE_RESULTS),$(LANE_REL)/results,$(LANE_ECO1_SETTINGS))

$(LANE_ECO)/results/6_1_fill.odb: $(LANE_ECO)/objects/eco_placed.odb
	$(call lane_eco_route,$(LANE_ECO),$(LANE_RESULTS),$(LANE_REL)/results,$(LANE_ECO1_SETTINGS))

$(LANE_ECO)/results/6_final.gds: $(LANE_ECO)/results/6_1_fill.odb
	$(call lane_eco_finish,$(LANE_ECO))

$(LANE_ECO2)/objects/eco_placed.odb: $(LANE_ECO)/results/6_final.gds $(LANE_STAMPS)/eco2.sha256
	$(call lane_eco_edit,$(LANE_ECO2),$(LANE_ECO)/results,$(LANE_REL)/eco/results,$(LANE_ECO2_SETTINGS))

$(LANE_ECO2)/results/6_1_fill.odb: $(LANE_ECO2)/objects/eco_placed.odb
	$(call lane_eco_route,$(LANE_ECO2),$(LANE_ECO)/results,$(LANE_REL)/eco/results,$(LANE_ECO2_SETTINGS))

$(LANE_ECO2)/results/6_final.gds: $(LANE_ECO2)/results/6_1_fill.odb
	$(call lane_eco_finish,$(LANE_ECO2))

$(LANE_ECO3)/objects/eco_placed.odb: $(LANE_ECO2)/results/6_final.gds $(LANE_STAMPS)/eco3.sha256
	$(call lane_eco_edit,$(LANE_ECO3),$(LANE_ECO2)/results,$(LANE_REL)/eco2/results,$(LANE_ECO3_SETTINGS))

$(LANE_ECO3)/results/6_1_fill.odb: $(LANE_ECO3)/objects/eco_placed.odb
	$(call lane_eco_route,$(LANE_ECO3),$(LANE_ECO2)/results,$(LANE_REL)/eco2/results,$(LANE_ECO3_SETTINGS))

$(LANE_ECO3)/results/6_final.gds: $(LANE_ECO3)/results/6_1_fill.odb
	$(call lane_eco_finish,$(LANE_ECO3))

# Buffers beside far macro pins of the second round's lane (pin_buffers.txt),
# antenna diodes beside SRAM pins (pin_diodes.txt) and beside every gate
# within 5% of the antenna rule in check_antennas (ECO_ANTENNA_MARGIN), with
# only their nets routed again: the lane that the top takes. The margin
# covers the gate areas of the cells' abstracts, which lie up to about 0.5%
# above those that the strict antenna check measures in the GDS.
LANE_ECO_PINS = $(LANE_BUILD)/eco_pins
LANE_ECO_PINS_INPUTS = flow/common/eco_pins.tcl flow/common/eco_lists.tcl flow/roi_lane/pin_buffers.txt \
                       flow/roi_lane/pin_diodes.txt

LANE_STAGE_INPUTS_ecopins   = $(LANE_ECO_PINS_INPUTS)

$(LANE_ECO_PINS)/results/6_1_fill.odb: $(LANE_ECO2)/results/6_final.gds $(LANE_STAMPS)/ecopins.sha256
	mkdir -p $(LANE_ECO_PINS)/results $(LANE_ECO_PINS)/reports $(LANE_ECO_PINS)/logs $(LANE_ECO_PINS)/objects
	$(call lane_eco_orfs,$(LANE_ECO_PINS)) ECO_SOURCE=$(LANE_ECO2)/results ECO_RESULTS=$(LANE_ECO_PINS)/results \
	  ECO_PIN_BUFFERS=flow/roi_lane/pin_buffers.txt ECO_PIN_DIODES=flow/roi_lane/pin_diodes.txt ECO_ANTENNA_MARGIN=5 \
	  RUN_LOG_NAME_STEM=eco_pins run RUN_SCRIPT=flow/common/eco_pins.tcl

$(LANE_ECO_PINS)/results/6_final.gds: $(LANE_ECO_PINS)/results/6_1_fill.odb
	$(call lane_eco_finish,$(LANE_ECO_PINS))

lane-eco-pins:  $(LANE_ECO_PINS)/results/6_final.gds
lane-eco:       $(LANE_ECO)/results/6_final.gds
lane-eco3:      $(LANE_ECO3)/results/6_final.gds
lane-eco2:      $(LANE_ECO2)/results/6_final.gds
lane-grt:       $(LANE_RESULTS)/5_1_grt.odb
lane-route:     $(LANE_RESULTS)/5_route.odb
lane-final:     $(LANE_RESULTS)/6_final.odb
lane-gds:       $(LANE_RESULTS)/6_final.gds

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

# ==============================================================================
# Top level
# ==============================================================================

TOP_BUILD    ?= build/roi_top
TOP_RESULTS   = $(TOP_BUILD)/results
TOP_REPORTS   = $(TOP_BUILD)/reports
TOP_STAMPS    = $(TOP_BUILD)/stamps
LANE_VIEWS   ?= $(LANE_BUILD)/views
TOP_VIEWS     = $(LANE_VIEWS)/roi_lane.lef $(LANE_VIEWS)/roi_lane_slow.lib $(LANE_VIEWS)/roi_lane_typ.lib \
                $(LANE_VIEWS)/roi_lane_fast.lib

# The lane enters by its views, so its own files stay out of the top's list.
DESIGN_RTL   := $(shell $(PYTHON) flow/common/design_files.py design.json)
TOP_RTL       = $(filter-out rtl/roi_lane.sv rtl/lane_%.sv rtl/sram_sp_512x64.sv,$(DESIGN_RTL))
TOP_ORFS      = $(ORFS) DESIGN_CONFIG=flow/roi_top/config.mk TOP_BUILD=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) \
                LANE_GDS=$(LANE_FINAL)/results/6_final.gds \
                WORK_HOME=$(TOP_BUILD) LOG_DIR=$(TOP_BUILD)/logs OBJECTS_DIR=$(TOP_BUILD)/objects \
                REPORTS_DIR=$(TOP_REPORTS) RESULTS_DIR=$(TOP_RESULTS) NUM_CORES=$(THREADS) \
                VERILOG_FILES="$(TOP_RTL)"
TOP_LEFS      = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(LANE_VIEWS)/roi_lane.lef \
                $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
TOP_SETTINGS  = flow/roi_top/config.mk flow/common/ihp.mk
TOP_SDC       = constraints/roi_top.sdc constraints/roi_modes.sdc

top: top-gds

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

$(TOP_STAMPS)/%.sha256: FORCE
	$(STAMP) $@ $(TOP_STAGE_INPUTS_$*) -- $* "$(TOOLS)" "$(TOP_RTL)" \
	  "$(filter-out $(NOT_STAGE_SETTINGS),$(MAKEOVERRIDES))"

TOP_STAGE_INPUTS_synth     = $(TOP_RTL) design.json $(TOP_SDC) $(TOP_SETTINGS) $(TOP_VIEWS) \
                             flow/common/design_files.py
TOP_STAGE_INPUTS_floorplan = flow/roi_top/floorplan.py flow/roi_top/floorplan.tcl flow/roi_top/rows.tcl \
                             flow/roi_top/pdn.tcl flow/roi_top/topmetal2.tcl flow/roi_top/taps.tcl \
                             flow/common/tracks.tcl flow/common/fastroute.tcl
TOP_STAGE_INPUTS_gp        = flow/roi_top/interfaces.tcl flow/common/scan_swap.tcl flow/common/scan_stitch.tcl \
                             flow/common/lockup.tcl flow/roi_top/scan_branches.tcl flow/roi_top/cluster_sides.tcl
TOP_STAGE_INPUTS_cts       = flow/common/post_cts.tcl flow/roi_top/pre_cts.tcl flow/roi_top/open_band.tcl \
                             flow/roi_top/clock_tree.tcl flow/roi_top/clock_balance.tcl flow/roi_top/post_cts.tcl \
                             flow/common/clock_fanout.tcl flow/common/clock_stage.tcl flow/roi_top/clock_gate_clones.tcl \
                             flow/roi_top/cluster_sides.tcl flow/common/scan_lockups.tcl flow/common/lockup.tcl
TOP_STAGE_INPUTS_route     = flow/common/edge_diodes.tcl flow/roi_top/pre_route.tcl flow/roi_top/post_grt.tcl
TOP_STAGE_INPUTS_early     = $(TOP_RTL) rtl/roi_lane.sv design.json $(TOP_SDC) $(TOP_SETTINGS) \
                             flow/common/design_files.py flow/roi_top/lane_ports.py


# The lane's views enter by content: a lane edit that leaves its views as
# they were (diodes inside it) leaves the top's stages as they are.
$(TOP_STAMPS)/synth.sha256: $(TOP_VIEWS)
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha256
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan.sha256
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/gp.sha256
	$(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha256
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sha256
	$(TOP_ORFS) do-5_1_grt

# No antenna rounds in the route stage: on top-08 the detailed route that
# followed the first round's 44 diodes stalled (TOP_ECO_ANTENNA_ROUNDS).
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS) SKIP_ANTENNA_REPAIR_POST_DRT=1 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# The final report's extraction (OpenRCX) can stop with signal 11 on the
# routed top once the database is written (top-06, top-08). The ECO stage
# routes the net that causes it again, and its own report runs in full.
$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc
	$(TOP_ORFS) do-6_report || grep -q "rcx::" $(TOP_BUILD)/logs/6_report.log
	test -f $@

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(LANE_FINAL)/results/6_final.gds
	$(TOP_ORFS) do-gds

# Repair of the routed top on global-route parasitics, after the top's own
# edits (eco_edit.tcl): net names, tap clearance, clock tap clones and clock
# fanout. The repaired top is finished in a folder of its own.
TOP_ECO       = $(TOP_BUILD)/eco
TOP_ECO_ORFS  = $(ORFS) DESIGN_CONFIG=flow/roi_top/config.mk TOP_BUILD=$(TOP_BUILD) LANE_VIEWS=$(LANE_VIEWS) \
                LANE_GDS=$(LANE_FINAL)/results/6_final.gds \
                WORK_HOME=$(TOP_ECO) LOG_DIR=$(TOP_ECO)/logs OBJECTS_DIR=$(TOP_BUILD)/objects \
                REPORTS_DIR=$(TOP_ECO)/reports RESULTS_DIR=$(TOP_ECO)/results NUM_CORES=$(THREADS) \
                VERILOG_FILES="$(TOP_RTL)"

# the net on which OpenRCX stops, if any, found on the routed top by
# removing wires in halves; the ECO stage routes it again (eco_edit.tcl)
TOP_ECO_REROUTE = $(TOP_BUILD)/objects/rcx_reroute.txt

TOP_STAGE_INPUTS_rcx = flow/roi_top/rcx_search.py flow/roi_top/rcx_try.tcl

$(TOP_ECO_REROUTE): $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/rcx.sha256
	$(PYTHON) flow/roi_top/rcx_search.py --odb $< --rules $(PLATFORM_DIR)/rcx_patterns.rules --out $@

# pins that get a delay cell ahead of them (eco_edit.tcl)
TOP_ECO_HOLD    ?= flow/roi_top/eco_hold.txt
# clock pins that get a delay cell ahead of them (eco_edit.tcl)
TOP_ECO_CLOCK   ?= flow/roi_top/eco_clock.txt
# buffers at given places (eco_edit.tcl)
TOP_ECO_BUFFERS ?= flow/roi_top/eco_buffers.txt
# antenna diodes beside given pins (eco_edit.tcl)
TOP_ECO_DIODES  ?= flow/roi_top/eco_diodes.txt
# Rounds of antenna diodes in the top's ECO stage, ahead of its edits, at a
# thread count of its own. On top-08 every detailed route after a round of
# diodes stalled in its third iteration, one worker on one core for over 40
# minutes, at 7, 12 and 14 threads, and on top-09 so did one after the ECO's
# own routes at 4 threads. One round of 28 diodes on top-09's routed
# database routed in 10 minutes at 4 threads and left one antenna net.
TOP_ECO_ANTENNA_ROUNDS ?= 1
TOP_ECO_THREADS        ?= 4
# Rounds of diodes beside the pins that check_antennas reports after the
# ECO's own route (eco.tcl), each followed by a route of the diodes' nets:
# the hand-kept list of such pins did not converge (top-16 to top-20), since
# each route left one new net over the rule.
TOP_ECO_ROUTE_ANTENNA_ROUNDS ?= 3
TOP_ECO_INPUTS = flow/common/eco.tcl flow/roi_top/eco_edit.tcl $(TOP_ECO_HOLD) $(TOP_ECO_CLOCK) $(TOP_ECO_BUFFERS) $(TOP_ECO_DIODES) flow/common/eco_lists.tcl flow/common/net_names.tcl \
                 flow/roi_top/tap_clearance.tcl flow/common/clock_fanout.tcl

TOP_STAGE_INPUTS_eco = $(TOP_ECO_INPUTS)

$(TOP_ECO)/results/6_1_fill.odb: $(TOP_RESULTS)/6_final.gds $(TOP_ECO_REROUTE) $(TOP_STAMPS)/eco.sha256
	mkdir -p $(TOP_ECO)/results $(TOP_ECO)/reports $(TOP_ECO)/logs
	$(TOP_ORFS) NUM_CORES=$(TOP_ECO_THREADS) ECO_RESULTS=$(TOP_ECO)/results ECO_EDIT_TCL=flow/roi_top/eco_edit.tcl ECO_REPAIR=0 \
	  TOP_ECO_REROUTE=$(TOP_ECO_REROUTE) TOP_ECO_HOLD=$(TOP_ECO_HOLD) TOP_ECO_CLOCK=$(TOP_ECO_CLOCK) TOP_ECO_BUFFERS=$(TOP_ECO_BUFFERS) TOP_ECO_DIODES=$(TOP_ECO_DIODES) ECO_CLOCK_LAYERS=Metal4-TopMetal1 \
	  ECO_ANTENNA_ROUNDS=$(TOP_ECO_ANTENNA_ROUNDS) ECO_ROUTE_ANTENNA_ROUNDS=$(TOP_ECO_ROUTE_ANTENNA_ROUNDS) \
	  RUN_LOG_NAME_STEM=eco run RUN_SCRIPT=flow/common/eco.tcl

$(TOP_ECO)/results/6_final.gds: $(TOP_ECO)/results/6_1_fill.odb
	$(TOP_ECO_ORFS) do-6_report do-gds

top-eco:       $(TOP_ECO)/results/6_final.gds
top-synth:     $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-gp:        $(TOP_RESULTS)/3_3_place_gp.odb
top-place:     $(TOP_RESULTS)/3_place.odb
top-cts:       $(TOP_RESULTS)/4_cts.odb
top-grt:       $(TOP_RESULTS)/5_1_grt.odb
top-route:     $(TOP_RESULTS)/5_route.odb
top-final:     $(TOP_RESULTS)/6_final.odb
top-gds:       $(TOP_RESULTS)/6_final.gds

# timing in the main mode, cells and utilization by region of the placed top;
# TOP_ROUTE=1 adds a global route estimate of congestion (about 20 minutes)
TOP_ROUTE       ?= 0
TOP_REPORT_MODE ?= func

top-report: $(TOP_RESULTS)/3_place.odb
	cp constraints/roi_top.sdc $(TOP_RESULTS)/report.sdc
	$(TOP_ORFS) REPORT_ODB=3_place.odb REPORT_SDC=report.sdc REPORT_FILE=$(TOP_REPORTS)/placed.rpt \
	  ROI_SDC_MODE=$(TOP_REPORT_MODE) $(if $(filter 1,$(TOP_ROUTE)),,REPORT_SKIP_ROUTE=1) \
	  RUN_LOG_NAME_STEM=report_placed run RUN_SCRIPT=flow/common/report_placed.tcl
	$(TOP_ORFS) REGIONS_ODB=3_place.odb REGIONS_REPORT=$(TOP_REPORTS)/regions.rpt \
	  RUN_LOG_NAME_STEM=report_regions run RUN_SCRIPT=flow/roi_top/regions.tcl

# placed top as a picture, cells by unit and the placement regions outlined
top-picture: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) DEF_ODB=$(TOP_RESULTS)/3_place.odb DEF_OUT=$(TOP_RESULTS)/3_place.def \
	  RUN_LOG_NAME_STEM=write_def run RUN_SCRIPT=flow/common/write_def.tcl
	klayout -zz -r flow/roi_top/picture.py -rd def=$(TOP_RESULTS)/3_place.def -rd plan=$(TOP_REPORTS)/floorplan.json \
	  -rd png=$(TOP_REPORTS)/3_place.png -rd lefs="$(TOP_LEFS)"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# the flow's own gate on the globally placed top
top-gate: $(TOP_RESULTS)/3_3_place_gp.odb
	$(TOP_ORFS) GATE_ODB=3_3_place_gp.odb GATE_REPORT=$(TOP_REPORTS)/gate.rpt \
	  RUN_LOG_NAME_STEM=gate run RUN_SCRIPT=flow/common/gate.tcl

# the placed top against its floorplan targets
top-check: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) DEF_ODB=$(TOP_RESULTS)/3_place.odb DEF_OUT=$(TOP_RESULTS)/3_place.def \
	  RUN_LOG_NAME_STEM=write_def run RUN_SCRIPT=flow/common/write_def.tcl
	$(PYTHON) tests/cases/check_floorplan.py --level top --def $(TOP_RESULTS)/3_place.def \
	  --plan $(TOP_REPORTS)/floorplan.json --config flow/roi_top/config.mk --stage placed \
	  --lef $(filter-out $(PLATFORM_DIR)/%,$(TOP_LEFS))

# Constraints of the top on a netlist with the lane as a black box of its
# RTL's ports, so that CI needs no lane views.
TOP_EARLY_BUILD = $(TOP_BUILD)/blackbox
TOP_EARLY_PORTS = $(TOP_EARLY_BUILD)/roi_lane_ports.sv
TOP_EARLY_ORFS  = $(ORFS) DESIGN_CONFIG=flow/roi_top/config.mk TOP_EARLY=1 TOP_BUILD=$(TOP_BUILD) \
                  WORK_HOME=$(TOP_EARLY_BUILD) LOG_DIR=$(TOP_EARLY_BUILD)/logs OBJECTS_DIR=$(TOP_EARLY_BUILD)/objects \
                  REPORTS_DIR=$(TOP_EARLY_BUILD)/reports RESULTS_DIR=$(TOP_EARLY_BUILD)/results \
                  NUM_CORES=$(THREADS) VERILOG_FILES="$(TOP_RTL) $(TOP_EARLY_PORTS)"

$(TOP_EARLY_BUILD)/results/1_2_yosys.v: $(TOP_STAMPS)/early.sha256
	mkdir -p $(TOP_EARLY_BUILD)
	$(PYTHON) flow/roi_top/lane_ports.py rtl/roi_lane.sv $(TOP_EARLY_PORTS)
	$(TOP_EARLY_ORFS) do-yosys-canonicalize do-yosys

top-early: $(TOP_EARLY_BUILD)/results/1_2_yosys.v
	$(SIGNOFF) run signoff/roi_top.toml -j $(THREADS) --early $< --out $(TOP_BUILD)/early

# ==============================================================================
# Sign-off of both levels
# ==============================================================================

SIGNOFF_OUT ?= build/signoff
FLAT_OUT    ?= build/flat
LEVELS_OUT  ?= build/levels

# lane views from the repaired lane, one corner a session
lane-views-final: $(TOP_VIEWS)

$(TOP_VIEWS) &: $(LANE_FINAL)/results/6_final.gds
	for corner in slow typ fast; do \
	  $(call lane_eco_orfs,$(LANE_FINAL)) CORNERS=$$corner VIEW_CORNER=$$corner VIEW_SOURCE=6_final VIEW_DIR=$(LANE_VIEWS) \
	    RUN_LOG_NAME_STEM=views_$$corner run RUN_SCRIPT=flow/common/views.tcl || exit 1; \
	done

# A rebuilt level's figures move, so sign-off records them in runs/signoff.csv
# (commit the file); SIGNOFF_RECORD= compares with the recorded figures instead.
SIGNOFF_RECORD ?= --record

signoff-lane: $(LANE_FINAL)/results/6_final.gds
	$(SIGNOFF) run signoff/roi_lane.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/roi_lane

signoff-top: $(TOP_ECO)/results/6_final.gds
	$(SIGNOFF) run signoff/roi_top.toml -j $(THREADS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT)/roi_top

# flat timing and clock insertion over both levels, from sign-off's netlists and extraction
flat-timing:
	$(PYTHON) tests/cases/flat_timing.py --out $(FLAT_OUT) --require-met
	$(PYTHON) tests/cases/clock_insertion.py --out $(FLAT_OUT) --reuse --require-met

# five worst setup and hold endpoints of every mode, on sign-off's outputs
worst-paths:
	$(PYTHON) tests/cases/worst_paths.py --signoff $(SIGNOFF_OUT) --out build/worst_paths
	$(PYTHON) tests/cases/worst_paths.py --signoff $(SIGNOFF_OUT) --modes shift --from scan_en --out build/worst_paths/scan_en

# chains, hold buffers and utilization of each level's final database
level-checks:
	$(PYTHON) tests/cases/level_checks.py --level lane --out $(LEVELS_OUT) --require-met
	$(PYTHON) tests/cases/level_checks.py --level top --out $(LEVELS_OUT) --require-met
	$(PYTHON) flow/common/unit_sizes.py --lane-netlist $(LANE_RESULTS)/1_2_yosys.v --top-netlist $(TOP_RESULTS)/1_2_yosys.v \
	  --lane-db $(LANE_FINAL)/results/6_final.odb --top-db $(TOP_ECO)/results/6_final.odb \
	  --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	  --macro-liberty $(SRAM_LIB)/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
	  $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib

# scan shift, four-state reset and the TAP hand-off patterns with BIST on the final netlists
NETSIM       = build/netsim
LANE_NETLIST = $(NETSIM)/roi_lane_final.v
TOP_NETLIST  = $(NETSIM)/roi_top_final.v

$(LANE_NETLIST): $(LANE_FINAL)/results/6_final.odb
	mkdir -p $(NETSIM)
	NETSIM_ODB=$< NETSIM_NETLIST=$@ openroad -no_init -exit tests/cases/write_netlist.tcl

$(TOP_NETLIST): $(TOP_ECO)/results/6_final.odb
	mkdir -p $(NETSIM)
	NETSIM_ODB=$< NETSIM_NETLIST=$@ openroad -no_init -exit tests/cases/write_netlist.tcl

netlist-sims: $(LANE_NETLIST) $(TOP_NETLIST)
	$(PYTHON) tests/cases/scan_shift.py --level lane --netlist $(LANE_NETLIST)
	$(PYTHON) tests/cases/reset_x.py --level lane --netlist $(LANE_NETLIST)
	$(PYTHON) tests/cases/scan_shift.py --level top --netlist $(TOP_NETLIST) --lane $(LANE_NETLIST)
	$(PYTHON) tests/cases/reset_x.py --level top --netlist $(TOP_NETLIST) --lane $(LANE_NETLIST)
	$(PYTHON) tests/cases/bist_tap.py --netlist $(TOP_NETLIST) --lane $(LANE_NETLIST)

# Antenna rules with a diode counted only on the metal levels that join it,
# on the top's GDS with the lanes: the kit's deck counts a driver that a
# higher metal joins, and the lane's abstract has no antenna values.
strict-antenna: $(TOP_ECO)/results/6_final.gds
	$(PYTHON) tests/cases/strict_antenna.py --gds $< --topcell roi_top --out $(SIGNOFF_OUT)/strict_antenna \
	  --threads $(THREADS)

# ==============================================================================
# Hand-off views
# ==============================================================================

# GDS, abstract, timing views, netlists, extraction, constraints by mode,
# scan chains and TAP sequences of the block, with the lane's views for flat analysis. Timing
# views are written one mode and corner a session, constraints one mode a session.
HANDOFF       ?= build/handoff
HANDOFF_WORK   = $(HANDOFF)/work
HANDOFF_MODES  = func shift capture bist tap
# timing views as mode:corner
HANDOFF_VIEWS  = func:slow func:typ func:fast shift:slow shift:fast capture:slow capture:fast
# sign-off's capacitance scaling of the nominal extraction
HANDOFF_CAP_slow = 1.12
HANDOFF_CAP_typ  = 1
HANDOFF_CAP_fast = 0.88
SRAM_LIB       = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
HANDOFF_LIBS_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(LANE_VIEWS)/roi_lane_slow.lib
HANDOFF_LIBS_typ  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib $(LANE_VIEWS)/roi_lane_typ.lib
HANDOFF_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                    $(SRAM_LIB)/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib $(LANE_VIEWS)/roi_lane_fast.lib
HANDOFF_STA    = HANDOFF_DESIGN=roi_top HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
                 HANDOFF_NETLIST=$(HANDOFF)/roi_top.v HANDOFF_SPEF=$(HANDOFF)/roi_top.spef \
                 HANDOFF_SDC=constraints/roi_top.sdc

# One session a mode or a corner; its log is kept until the end, when any
# warning in any of them (an unannotated net, an unmatched object) fails it.
handoff_run = $(1) > $(HANDOFF_WORK)/$(2).log 2>&1 || { cat $(HANDOFF_WORK)/$(2).log; exit 1; };

# $(1): step, $(2): mode and corner
handoff_view = $(call handoff_run,$(HANDOFF_STA) HANDOFF_STEP=$(1) HANDOFF_MODE=$(word 1,$(2)) \
  HANDOFF_CORNER=$(word 2,$(2)) HANDOFF_CAP_SCALE=$(HANDOFF_CAP_$(word 2,$(2))) \
  HANDOFF_LIBS="$(HANDOFF_LIBS_$(word 2,$(2)))" sta -no_init -exit flow/common/handoff_timing.tcl,$(1)_$(word 1,$(2))_$(word 2,$(2)))

handoff: $(TOP_ECO)/results/6_final.gds $(TOP_VIEWS) $(LANE_FINAL)/results/6_final.gds $(LANE_NETLIST) $(TOP_NETLIST)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK)
	cp $(TOP_ECO)/results/6_final.gds $(HANDOFF)/roi_top.gds
	cp $(TOP_ECO)/results/6_final.spef $(HANDOFF)/roi_top.spef
	cp $(LANE_FINAL)/results/6_final.gds $(HANDOFF)/roi_lane.gds
	cp $(LANE_FINAL)/results/6_final.spef $(HANDOFF)/roi_lane.spef
	cp $(TOP_VIEWS) $(HANDOFF)
	$(call handoff_run,HANDOFF_ODB=$(TOP_ECO)/results/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_LEF=1 \
	  HANDOFF_CELL_LEFS="$(filter-out $(LANE_VIEWS)/roi_lane.lef,$(TOP_LEFS))" openroad -no_init -exit flow/common/handoff_abstract.tcl,abstract_top)
	$(call handoff_run,HANDOFF_ODB=$(LANE_FINAL)/results/6_final.odb HANDOFF_DIR=$(HANDOFF) HANDOFF_LEF=0 \
	  openroad -no_init -exit flow/common/handoff_abstract.tcl,abstract_lane)
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_run,$(HANDOFF_STA) HANDOFF_STEP=sdc HANDOFF_MODE=$(mode) \
	  HANDOFF_CORNER=slow HANDOFF_CAP_SCALE=$(HANDOFF_CAP_slow) HANDOFF_LIBS="$(HANDOFF_LIBS_slow)" \
	  sta -no_init -exit flow/common/handoff_timing.tcl,sdc_$(mode)))
	$(foreach view,$(HANDOFF_VIEWS),$(foreach step,slews view,$(call handoff_view,$(step),$(subst :, ,$(view)))))
	! grep -i -E "warning|error" $(HANDOFF_WORK)/*.log
	$(PYTHON) flow/common/handoff_views.py --dir $(HANDOFF) --work $(HANDOFF_WORK)/check --views $(HANDOFF_VIEWS)
	$(PYTHON) flow/common/scan_chains.py --top $(TOP_NETLIST) --lane $(LANE_NETLIST) --out $(HANDOFF)
	$(PYTHON) flow/common/tap_sequences.py --out $(HANDOFF)/roi_top_tap.stil
	$(PYTHON) flow/common/handoff_gds.py --gds $(HANDOFF)/roi_top.gds --top roi_top --expect roi_lane=4 \
	  --expect RM_IHPSG13_2P_512x32_c2_bm_bist=2 --expect RM_IHPSG13_1P_512x64_c2_bm_bist=16
	$(PYTHON) flow/common/handoff_gds.py --gds $(HANDOFF)/roi_lane.gds --top roi_lane \
	  --expect RM_IHPSG13_1P_512x64_c2_bm_bist=4
	rm -rf $(HANDOFF_WORK)
	git describe --always --dirty > $(HANDOFF)/COMMIT
	cd $(HANDOFF) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS

# The views against the top's sign-off reports of the same databases, once
# that sign-off has run. Its sessions go to a folder beside the views.
handoff-check:
	$(PYTHON) flow/common/handoff_views.py --dir $(HANDOFF) --work $(HANDOFF)-check --views $(HANDOFF_VIEWS) \
	  --signoff $(SIGNOFF_OUT)/roi_top --cells $(foreach corner,slow typ fast,$(corner)=$(word 1,$(HANDOFF_LIBS_$(corner))))

# BIST through the TAP on the RTL
bist-rtl:
	$(PYTHON) tests/cases/bist_tap.py

# Every level from RTL to GDS, sign-off of each and the project's own checks.
# A failing step does not stop the others, and the summary lists each result.
# Once the lane's views are written, the top's build and sign-off run beside
# the lane's sign-off (about 100 minutes of the lane's alone), each with half
# of the threads. The top's sign-off waits for the lane's, since its check
# levels reads the lane's run in $(SIGNOFF_OUT)/roi_lane, which a run empties
# at its start; flat timing follows the top's sign-off, whose netlists and
# extraction it reads. The top's sign-off is the longest step (it runs the
# kit's extra DRC rules), so it and flat timing take three quarters
# of the threads, and the netlist simulations, the hand-off views and the
# strict antenna check of the GDS run beside them with the rest. Last, the
# hand-off views are compared with the top's sign-off, and the worst paths of
# both levels are listed from sign-off's sessions.
SIGNOFF_LANE_STEPS  = lane-gds lane-views-final
SIGNOFF_TOP_STEPS   = top-gds top-eco
SIGNOFF_SIDE_STEPS  = signoff-lane
SIGNOFF_CHECK_STEPS = signoff-top flat-timing
SIGNOFF_GDS_STEPS   = level-checks netlist-sims handoff strict-antenna
SIGNOFF_LAST_STEPS  = handoff-check worst-paths
SIDE_THREADS       ?= $(shell echo $$(( ($(THREADS) + 1) / 2 )))
CHECK_THREADS      ?= $(shell echo $$(( ($(THREADS) * 3 + 3) / 4 )))
GDS_THREADS        ?= $(shell echo $$(( $(THREADS) - $(CHECK_THREADS) > 0 ? $(THREADS) - $(CHECK_THREADS) : 1 )))

# $(1): steps, $(2): threads of each
define signoff_steps
for step in $(1); do \
  if $(MAKE) --no-print-directory $$step THREADS=$(2) > $(SIGNOFF_OUT)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
  echo "$$step $$result $$(date -u +%H:%M)" | tee -a $(SIGNOFF_OUT)/steps.txt; \
done
endef

signoff:
	@mkdir -p $(SIGNOFF_OUT)
	@rm -f $(SIGNOFF_OUT)/steps.txt
	@echo "start $$(date -u +%H:%M)" | tee -a $(SIGNOFF_OUT)/steps.txt
	@$(call signoff_steps,$(SIGNOFF_LANE_STEPS),$(THREADS))
	@( $(call signoff_steps,$(SIGNOFF_TOP_STEPS),$(SIDE_THREADS)) ) & \
	 ( $(call signoff_steps,$(SIGNOFF_SIDE_STEPS),$(SIDE_THREADS)) ) & wait
	@( $(call signoff_steps,$(SIGNOFF_CHECK_STEPS),$(CHECK_THREADS)) ) & \
	 ( $(call signoff_steps,$(SIGNOFF_GDS_STEPS),$(GDS_THREADS)) ) & wait
	@$(call signoff_steps,$(SIGNOFF_LAST_STEPS),$(THREADS))
	@! grep -q FAIL $(SIGNOFF_OUT)/steps.txt

# ==============================================================================
# Continuous integration
# ==============================================================================

CI_OUT ?= build/ci

# bench, coverage and mutants on the RTL; the lane's bench is the top's bench
ci-function:
	$(SIGNOFF) run signoff/roi_top.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(CI_OUT)/roi_top_function
	$(SIGNOFF) run signoff/roi_lane.toml -j $(THREADS) --only lock,design,bench --out $(CI_OUT)/roi_lane_function

# The three parts are independent and run side by side, each a make of its
# own without parallel jobs (the flow's stages of one level must run in
# order); the mutant check alone took 10 of CI's 24 minutes.
CI_PARTS = ci-function lane-ci top-early
ci:
	@mkdir -p $(CI_OUT)
	@for part in $(CI_PARTS); do \
	  ( $(MAKE) --no-print-directory -j1 $$part > $(CI_OUT)/$$part.log 2>&1; echo $$? > $(CI_OUT)/$$part.rc ) & \
	done; wait
	@failed=0; for part in $(CI_PARTS); do \
	  cat $(CI_OUT)/$$part.log; \
	  if [ "$$(cat $(CI_OUT)/$$part.rc)" = 0 ]; then echo "ci: $$part passed"; else echo "ci: $$part FAILED"; failed=$$((failed + 1)); fi; \
	done; echo "ci: $$failed of $(words $(CI_PARTS)) parts failed"; [ $$failed = 0 ]


lane-clean:
	rm -rf $(LANE_BUILD)

top-clean:
	rm -rf $(TOP_BUILD)

# 'signoff' is also a folder, so that make would take it as built without this
.PHONY: signoff ci ci-function lane top lane-report lane-views lane-views-final lane-picture lane-gate lane-check lane-early lane-ci \
        top-report top-picture top-gate top-check top-early signoff-lane signoff-top flat-timing \
        level-checks worst-paths netlist-sims strict-antenna bist-rtl handoff handoff-check lane-clean top-clean

FORCE:
