# ==============================================================================
# post_grt.tcl    Clock leaves balanced again on global routes
# ==============================================================================

# Clock nets that cross a bank pair are routed around it, at up to four times
# their placed length, which the placement estimate of post_cts.tcl misses.
# The early leaves are delayed again on the global routes, and the new cells
# are placed and routed incrementally.
source $::env(LANE_FLOW)/clock_balance.tcl

global_route -start_incremental
balance_leaves $::env(LANE_CLOCK_ROUTED_QUANTILE) clk_route_delay {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
