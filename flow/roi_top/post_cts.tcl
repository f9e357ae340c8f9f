# =============================================================================
# post_cts.tcl    Clock-gate clones' clocks, fanout split, clusters balanced,
#                  then the common repair
# =============================================================================

source $::env(TOP_FLOW)/clock_gate_clones.tcl
source $::env(FLOW_COMMON)/clock_fanout.tcl
source $::env(TOP_FLOW)/clock_balance.tcl
source $::env(FLOW_COMMON)/post_cts.tcl
