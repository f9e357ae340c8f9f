# =============================================================================
# post_cts.tcl    Clusters balanced to the lanes, then the common repair
# =============================================================================

source $::env(TOP_FLOW)/clock_balance.tcl
source $::env(FLOW_COMMON)/post_cts.tcl
