# =============================================================================
# config.mk    Flow settings of the top level
# =============================================================================

include flow/common/ihp.mk

export DESIGN_NAME         = roi_top
export DESIGN_NICKNAME     = roi_top
export TOP_FLOW            = flow/roi_top
export TOP_BUILD          ?= build/roi_top
export LANE_VIEWS         ?= build/roi_lane/views

# -----------------------------------------------------------------------------
# Sources and constraints
# -----------------------------------------------------------------------------

# The lane is a macro by its Liberty view, so its own files stay out. Early
# constraint checks run before any lane view exists: the lane is then a black
# box from a file of its ports alone (lane_ports.py), given by the Makefile.
TOP_EARLY                 ?= 0
LANE_FILES                 = rtl/roi_lane.sv rtl/lane_%.sv rtl/sram_sp_512x64.sv
ifeq ($(origin VERILOG_FILES),undefined)
export VERILOG_FILES      := $(filter-out $(LANE_FILES),$(shell python3 $(FLOW_COMMON)/design_files.py design.json))
endif
export SDC_FILE           ?= constraints/roi_top.sdc
export FLOW_SDC_FILE       = $(SDC_FILE)
export ROI_SDC_MODE        = flow
export ROI_CONSTRAINTS     = constraints
export ABC_CLOCK_PERIOD_IN_PS = 8695

# -----------------------------------------------------------------------------
# Macros: four lanes and the two frame buffer halves
# -----------------------------------------------------------------------------

SRAM_DIR                   = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export BUFFER_MACRO        = RM_IHPSG13_2P_512x32_c2_bm_bist
export LANE_LEF           ?= $(LANE_VIEWS)/roi_lane.lef
export BUFFER_LEF          = $(SRAM_DIR)/lef/$(BUFFER_MACRO).lef
export ADDITIONAL_LEFS     = $(BUFFER_LEF) $(LANE_LEF)
export LANE_GDS           ?= build/roi_lane/eco/results/6_final.gds
export ADDITIONAL_GDS      = $(SRAM_DIR)/gds/$(BUFFER_MACRO).gds $(LANE_GDS)
ifeq ($(TOP_EARLY),1)
export SYNTH_BLACKBOXES    = roi_lane
export MACRO_SLOW_LIBS     = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib
export MACRO_FAST_LIBS     = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib
export MACRO_TYP_LIBS      = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib
else
export MACRO_SLOW_LIBS     = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_slow_1p08V_125C.lib $(LANE_VIEWS)/roi_lane_slow.lib
export MACRO_FAST_LIBS     = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_fast_1p32V_m55C.lib $(LANE_VIEWS)/roi_lane_fast.lib
export MACRO_TYP_LIBS      = $(SRAM_DIR)/lib/$(BUFFER_MACRO)_typ_1p20V_25C.lib $(LANE_VIEWS)/roi_lane_typ.lib
endif

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# floorplan.py gives the die and core from the macro sizes here, and the
# regions from the measured cell areas in the floorplan hook.
export FLOORPLAN_ARGS      = --lane-lef $(LANE_LEF) --frame-buffer-lef $(BUFFER_LEF) \
                             --cell-lef $(FLOW_HOME)/platforms/$(PLATFORM)/lef/sg13g2_stdcell.lef
ifneq ($(TOP_EARLY),1)
export DIE_AREA           := $(shell python3 $(TOP_FLOW)/floorplan.py $(FLOORPLAN_ARGS) --print die)
export CORE_AREA          := $(shell python3 $(TOP_FLOW)/floorplan.py $(FLOORPLAN_ARGS) --print core)
  ifeq ($(strip $(DIE_AREA)),)
    $(error floorplan.py gave no die area from $(LANE_LEF))
  endif
endif

export POST_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export TAPCELL_TCL         = $(TOP_FLOW)/rows.tcl
export FRAME_BUFFER_HALO   = 4.8
export PDN_TCL             = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW)/taps.tcl
export MAX_ROUTING_LAYER   = TopMetal1

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.60
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/interfaces.tcl

# Cells that global placement leaves over the band's blockages move to the
# nearest region, which can lie a millimetre away.
export DETAIL_PLACEMENT_ARGS = -max_displacement {2500 150}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# The TAP's flops hold SCAN_MODE and the instruction, so they stay out. So
# do the first stages of the clk-domain synchronizers, which must feed their
# second stage alone: a lockup latch after one would load it.
export SCAN_CHAIN_BITS     = 32 33 34 35
export SCAN_EXCLUDE        = u_tap/* u_reset/u_sync/stage??0* u_bist/u_request_sync/stage??0*
# chains stitched cluster by cluster of the clock tree
export SCAN_BRANCH_TCL     = $(TOP_FLOW)/scan_branches.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The trunk and the H-tree to the lanes are the top's own (clock_tree.tcl):
# buffers every CLOCK_STAGE_UM along Metal5 and above. The tree builder makes
# only the trees of the top's register clusters, the TAP clock and the BIST
# engines' gated clock, and clock_balance.tcl delays each cluster to the
# lanes' registers.
export CLOCK_TRUNK_CELL    = sg13g2_buf_16
export CLOCK_TREE_CELL     = sg13g2_buf_16
export CLOCK_TAP_CELL      = sg13g2_buf_8
export CLOCK_STAGE_UM      = 450
export CLOCK_DELAY_CELLS   = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CLOCK_FANOUT_LIMIT  = 8
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets \
                             -sink_clustering_size $(CTS_CLUSTER_SIZE) \
                             -distance_between_buffers 400 \
                             -clk_nets {clk_regs_west clk_regs_memories clk_regs_down1 clk_regs_down2 clk_regs_up1 clk_regs_up2 tck u_bist/engine_clk}

export PRE_CTS_TCL         = $(TOP_FLOW)/pre_cts.tcl
export POST_CTS_TCL        = $(TOP_FLOW)/post_cts.tcl

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/pre_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_grt.tcl
export EDGE_DIODES         = loads
export TOP_ANTENNA_MARGIN  = 20
export SKIP_REPORT_METRICS = 1

# -----------------------------------------------------------------------------
# Gate
# -----------------------------------------------------------------------------

export GATE_MODES          = flow func shift capture bist tap
