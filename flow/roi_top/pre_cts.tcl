# =============================================================================
# pre_cts.tcl    Band opened, then the clock trunk and H-tree
# =============================================================================

source $::env(TOP_FLOW)/open_band.tcl
source $::env(TOP_FLOW)/clock_tree.tcl

# lockup latches where the branches split a chain
source $::env(FLOW_COMMON)/scan_lockups.tcl
global_connect
