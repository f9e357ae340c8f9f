# =============================================================================
# cluster_sides.tcl    West, downlink or uplink side of a top register
# =============================================================================

# x in um, regions as floorplan_numbers.tcl gives them. West of the middle
# between the west region and the downlink region is west; the uplink side
# starts at its region.
proc cluster_side {x floorplan_regions} {
  set west_x1 [lindex [lindex [dict get $floorplan_regions west] 0] 2]
  set down_x0 [lindex [lindex [dict get $floorplan_regions downlink] 0] 0]
  set up_x0 [lindex [lindex [dict get $floorplan_regions uplink] 0] 0]
  set west_edge [expr {($west_x1 + $down_x0) / 2.0}]
  expr {$x < $west_edge ? "west" : ($x < $up_x0 ? "down" : "up")}
}
