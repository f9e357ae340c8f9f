# ==============================================================================
# config.mk    Flow settings of the lane partition
# ==============================================================================

include flow/common/ihp.mk

export DESIGN_NAME             = roi_lane
export DESIGN_NICKNAME         = roi_lane
export LANE_FLOW               = flow/roi_lane
export LANE_BUILD             ?= build/roi_lane

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES          := $(shell python3 $(FLOW_COMMON)/design_files.py designs/roi_lane.json)
endif
export SDC_FILE               ?= constraints/roi_lane.sdc
export FLOW_SDC_FILE           = $(SDC_FILE)
export ROI_SDC_MODE            = flow
export ROI_CONSTRAINTS         = constraints
export ABC_CLOCK_PERIOD_IN_PS  = 8695

# register arrays keep their elements' names through synthesis
export SYNTH_CANONICALIZE_TCL  = $(LANE_FLOW)/synth_names.tcl

# ------------------------------------------------------------------------------
# Banks
# ------------------------------------------------------------------------------

# The platform's copy of the SRAM Liberty states the outputs' capacitance
# limit in farads, which stops repair (RSZ-0169). The kit's own is right.
export BANK_MACRO              = RM_IHPSG13_1P_512x64_c2_bm_bist
export SRAM_VIEWS              = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS         = $(SRAM_VIEWS)/lef/$(BANK_MACRO).lef
export ADDITIONAL_GDS          = $(SRAM_VIEWS)/gds/$(BANK_MACRO).gds
export MACRO_SLOW_LIBS         = $(SRAM_VIEWS)/lib/$(BANK_MACRO)_slow_1p08V_125C.lib
export MACRO_FAST_LIBS         = $(SRAM_VIEWS)/lib/$(BANK_MACRO)_fast_1p32V_m55C.lib
export MACRO_TYP_LIBS          = $(SRAM_VIEWS)/lib/$(BANK_MACRO)_typ_1p20V_25C.lib

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# floorplan.py sizes the lane from the synthesized netlist and writes the
# outline and the plan that the hooks below apply.
export LANE_PLAN               = $(LANE_BUILD)/results/lane_plan.tcl
-include $(LANE_BUILD)/results/lane_outline.mk

export POST_FLOORPLAN_TCL      = $(LANE_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL    = $(LANE_FLOW)/keepout.tcl
export PDN_TCL                 = $(LANE_FLOW)/pdn.tcl
export MAX_ROUTING_LAYER       = Metal5

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60
export POST_GLOBAL_PLACE_TCL   = $(FLOW_COMMON)/post_global_place.tcl

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

export SCAN_CHAIN_BITS         = 0 1 2 3 4 5 6 7

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The clock routes on Metal4 and Metal5 and is timed with their resistance.
# The clock gates move to the middle of their registers before the tree is
# built. A trunk through the west channel feeds one tap for each band
# (clock_tree.tcl), and the tree builder makes a tree below each tap and each
# clock gate. The SRAMs' clock pins join the register tree after it, each
# beside a leaf buffer. Registers far from their driver get a buffer of their
# own, the bands are delayed to a common mean, and delay goes ahead of early
# leaves, once after the tree and again on the global routes
# (clock_balance.tcl).
export CTS_BUF_DISTANCE           = 200
export CTS_ARGS                   = -sink_clustering_enable -repair_clock_nets \
                                    -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                                    -distance_between_buffers $(CTS_BUF_DISTANCE) \
                                    -clk_nets {clk_regs_output clk_regs_readout clk_regs_ingest u_readout/pipeline_clk u_bist/engine_clk}
export LANE_CLOCK_TAP_CELL        = sg13g2_buf_8
export LANE_CLOCK_TRUNK_OFFSET    = 30
export LANE_CLOCK_BAND_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export PRE_CTS_TCL                = $(LANE_FLOW)/pre_cts.tcl
export POST_CTS_TCL               = $(LANE_FLOW)/post_cts.tcl
export POST_GLOBAL_ROUTE_TCL      = $(LANE_FLOW)/post_grt.tcl
export LANE_CLOCK_LAYERS          = Metal4-Metal5
export LANE_CLOCK_CELL            = sg13g2_buf_16
export LANE_CLOCK_REACH           = 150
export LANE_CLOCK_DELAY_CELL      = sg13g2_buf_2
export LANE_CLOCK_DELAY_STEP      = 0.15
export LANE_CLOCK_TARGET_QUANTILE = 0.5
export LANE_CLOCK_ROUTED_QUANTILE = 0.95

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Timing is repaired after the tree and by ECO on the routed lane, since
# repair at global route takes longer than the route itself here.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_REPORT_METRICS     = 1
export PRE_GLOBAL_ROUTE_TCL    = $(LANE_FLOW)/pre_route.tcl
export EDGE_DIODES             = inputs

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# Transition at the lane's clock pin, ns, by corner: the top's leaf buffers
# gave 0.110, 0.077 and 0.056 in run top-05's sign-off.
export VIEW_CLOCK_SLEW         = slow 0.110 typ 0.077 fast 0.056

# ------------------------------------------------------------------------------
# Gate
# ------------------------------------------------------------------------------

export GATE_MODES              = flow func shift capture bist
