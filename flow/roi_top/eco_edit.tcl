# =============================================================================
# eco_edit.tcl    The top's own edits of its routed database
# =============================================================================

# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL), which for the top makes no
# repair (ECO_REPAIR = 0): net names that a netlist can hold, and the south
# fingers cleared of the other rail's vias. Neither touches a signal's wires.
# A repair that routed the top again in full took its clock off Metal4 and
# above, and lost 1.9 ns of setup and 1.6 ns of hold (run top-05).

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
source $::env(FLOW_COMMON)/net_names.tcl
source $::env(TOP_FLOW)/tap_clearance.tcl

# OpenRCX stops with signal 11 on the routed top of run top-06, and no more
# once the wire of either of two nets is gone: lane 2's scan_in[0], a 2.8 mm
# route along the corridor on Metal5, and tbl_data[33]. The nets listed in
# TOP_ECO_REROUTE lose their wires here and are routed again; a name that the
# database does not hold is reported and passed over.
set block [ord::get_db_block]
foreach name [expr {[info exists ::env(TOP_ECO_REROUTE)] ? $::env(TOP_ECO_REROUTE) : {}}] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    puts "eco_edit: no routed net $name to route again"
    continue
  }
  odb::dbWire_destroy [$net getWire]
  puts "eco_edit: $name routed again"
}

