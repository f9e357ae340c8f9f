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

# Hold misses that sign-off read on the routed top (run top-06: scan paths
# from the west cluster into the frame builder's store, and lane 0's
# out_ready, up to -0.090 ns at the fast corner) get a delay cell ahead of
# the pin. TOP_ECO_HOLD names a file of lines with a pin and a cell.
set hold_cells {}
if {[info exists ::env(TOP_ECO_HOLD)] && $::env(TOP_ECO_HOLD) ne ""} {
  set file [open $::env(TOP_ECO_HOLD)]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    if {[llength $line] != 2} {
      error "eco_edit: unread line in $::env(TOP_ECO_HOLD): $line"
    }
    lappend hold_cells {*}$line
  }
  close $file
}
set index 0
foreach {name cell} $hold_cells {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    puts "eco_edit: no pin $name to delay"
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [$block getDefUnits]
  insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$index -net_name eco_hold_${index}_net
  puts "eco_edit: $cell ahead of $name"
  incr index
}

