# =============================================================================
# floorplan.tcl    Lanes, frame buffer and pins of roi_top
# =============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set numbers $::env(OBJECTS_DIR)/floorplan_numbers.tcl

# -----------------------------------------------------------------------------
# Cell area by top-level instance
# -----------------------------------------------------------------------------
# Flops count at their scan twin's size, since scan is inserted later. The
# TAP's flops are not scanned.
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    continue
  }
  set unit [lindex [split [$inst getName] /] 0]
  if { $unit eq [$inst getName] } {
    set unit ""
  }
  set twin [[ord::get_db] findMaster [regsub {^sg13g2_df} [$master getName] sg13g2_sdf]]
  if { $unit ne "u_tap" && [string match sg13g2_df* [$master getName]] && $twin ne "NULL" } {
    set master $twin
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [dict exists $unit_area $unit] } {
    set area [expr { $area + [dict get $unit_area $unit] }]
  }
  dict set unit_area $unit $area
}

set areas_file $::env(OBJECTS_DIR)/floorplan_areas.json
set out [open $areas_file w]
puts $out "\{[join [lmap {unit area} $unit_area { format {"%s": %.1f} $unit $area }] {, }]\}"
close $out

# -----------------------------------------------------------------------------
# Numbers from the macro sizes and the measured areas
# -----------------------------------------------------------------------------
exec python3 $::env(TOP_FLOW)/floorplan.py {*}$::env(FLOORPLAN_ARGS) \
  --areas $areas_file --tcl $numbers --json $::env(REPORTS_DIR)/floorplan.json
source $numbers

# -----------------------------------------------------------------------------
# Lanes, west to east
# -----------------------------------------------------------------------------
proc instances_of { pattern } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [[$inst getMaster] getName]] } {
      lappend names [$inst getName]
    }
  }
  lsort -dictionary $names
}

set lanes [instances_of roi_lane]
if { [llength $lanes] != [llength $floorplan_lanes] } {
  error "floorplan: [llength $lanes] roi_lane instances, [llength $floorplan_lanes] planned"
}
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_size [list [expr { [$lane_master getWidth] / double($dbu) }] [expr { [$lane_master getHeight] / double($dbu) }]]
foreach measured $lane_size planned $floorplan_lane_size {
  if { abs($measured - $planned) > 0.001 } {
    error "floorplan: roi_lane is $lane_size, planned $floorplan_lane_size"
  }
}

foreach name $lanes lane $floorplan_lanes {
  if { $name ne [dict get $lane name] } {
    error "floorplan: found $name where [dict get $lane name] is planned"
  }
  place_macro -macro_name $name -location [dict get $lane origin] -orientation R0 -exact
}

# -----------------------------------------------------------------------------
# Frame buffer, side by side with pins north
# -----------------------------------------------------------------------------
set buffers [instances_of RM_IHPSG13_2P_*]
if { [llength $buffers] != [llength $floorplan_buffers] } {
  error "floorplan: [llength $buffers] frame buffer macros, [llength $floorplan_buffers] planned"
}
foreach name $buffers buffer $floorplan_buffers {
  place_macro -macro_name $name -location [dict get $buffer origin] \
    -orientation [dict get $buffer orientation] -exact
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------
proc place_pin_row { ports layer x y step_x step_y } {
  foreach port $ports {
    place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr { $x + $step_x }]
    set y [expr { $y + $step_y }]
  }
}

proc port_names { pattern } {
  lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

set die_top [lindex $floorplan_die 3]
set pitch [dict get $floorplan_pins pitch]

# Links above the lane pin each one feeds
foreach port [port_names link*] {
  set net [$block findNet $port]
  set lane_pin ""
  foreach iterm [$net getITerms] {
    if { [[[$iterm getInst] getMaster] getName] eq "roi_lane" } {
      set lane_pin $iterm
    }
  }
  if { $lane_pin eq "" } {
    error "floorplan: $port drives no lane pin"
  }
  set x [expr { round([lindex [$lane_pin getAvgXY] 1] / 0.48 / $dbu) * 0.48 }]
  place_pin -pin_name $port -layer Metal2 -location [list $x $die_top] -force_to_die_boundary
}

# Clock and reset at the southwest corner
dict for {port location} [dict get $floorplan_pins clock] {
  place_pin -pin_name $port -layer Metal2 -location $location -force_to_die_boundary
}

# Downlink and uplink under their regions
place_pin_row [concat dl_valid [port_names dl_data*]] Metal2 \
  [dict get $floorplan_pins downlink_x0] 0 $pitch 0
place_pin_row [concat ul_valid ul_ready [port_names ul_data*]] Metal2 \
  [dict get $floorplan_pins uplink_x0] 0 $pitch 0

# TAP and scan on the west edge, beside the TAP region
place_pin_row [concat tck tms tdi tdo trst_n scan_en [port_names scan_in*] [port_names scan_out*]] Metal3 \
  0 [dict get $floorplan_pins west_y0] 0 $pitch

# -----------------------------------------------------------------------------
# Scan flops
# -----------------------------------------------------------------------------
source $::env(FLOW_COMMON)/scan_swap.tcl

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------
puts "floorplan: die $floorplan_die, core $floorplan_core, channel $floorplan_channel um"
puts "floorplan: lane width for an exact 5:2 die with 40 um channels is $floorplan_lane_width_for_ratio um"
foreach note $floorplan_notes {
  puts "floorplan: $note"
}
dict for {region area} $floorplan_region_area {
  set cells [expr { [dict exists $floorplan_group_area $region] ? [dict get $floorplan_group_area $region] : 0 }]
  puts [format "floorplan: %-8s %10.0f um2 placeable, %9.0f um2 of cells, %5.1f%%" \
    $region $area $cells [expr { 100.0 * $cells / $area }]]
}
