# ==============================================================================
# pre_route.tcl    Edge diodes and channel capacity before global routing
# ==============================================================================

source $::env(FLOW_COMMON)/edge_diodes.tcl

# The channels beside the pairs hold no cells, so Metal2 there needs no room
# for pin access.
source $::env(LANE_PLAN)
set channel_ux [expr {$lane_plan(macro_x) - $lane_plan(halo_side)}]
foreach {low high} [list [lindex $lane_plan(output) 1] [lindex $lane_plan(readout) 0] \
                         [lindex $lane_plan(readout) 1] [lindex $lane_plan(ingest) 0]] {
  set_global_routing_region_adjustment [list [lindex $lane_plan(core) 0] $low $channel_ux $high] \
    -layer Metal2 -adjustment 0.30
}
