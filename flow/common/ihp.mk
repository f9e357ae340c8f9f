# ==============================================================================
# ihp.mk    Flow settings shared by every IHP SG13G2 level
# ==============================================================================

export PLATFORM                = ihp-sg13g2
export FLOW_COMMON            := flow/common

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

# Synthesis maps against the slow corner, where setup is signed off.
export STDCELL_SLOW            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export STDCELL_FAST            = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export STDCELL_TYP             = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(STDCELL_SLOW) $(MACRO_SLOW_LIBS)
export FAST_LIB_FILES          = $(STDCELL_FAST) $(MACRO_FAST_LIBS)
export TYP_LIB_FILES           = $(STDCELL_TYP) $(MACRO_TYP_LIBS)
export LIB_FILES               = $(SLOW_LIB_FILES)
export ADDITIONAL_LIBS         = $(MACRO_SLOW_LIBS)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# ABC's default script, measured against ABC_AREA = 1 on the lane: 20% fewer
# cells for the same area, and placed TNS of -1.3 ns against -152 ns.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export ABC_AREA                = 0
export REMOVE_ABC_BUFFERS      = 1

# ------------------------------------------------------------------------------
# Floorplan and routing grid
# ------------------------------------------------------------------------------

export MAKE_TRACKS             = $(FLOW_COMMON)/tracks.tcl
export FASTROUTE_TCL           = $(FLOW_COMMON)/fastroute.tcl
export MIN_ROUTING_LAYER       = Metal2

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE        = 8
export CTS_BUF_DISTANCE        = 100

# Port budgets count from the built tree, so timing repair after the tree
# runs in POST_CTS_TCL once the constraints are read again.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN       = 0.03
export TNS_END_PERCENT         = 100

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Decap placed as fill after routing breaks Metal1 spacing, so fill has none.
export FILL_CELLS              = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
