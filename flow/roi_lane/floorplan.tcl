# ==============================================================================
# floorplan.tcl    Banks, pins and scan flops of the lane
# ==============================================================================

source $::env(LANE_PLAN)
set block [ord::get_db_block]
lassign $lane_plan(die) die_lx die_ly die_ux die_uy

# ------------------------------------------------------------------------------
# Banks, north to south
# ------------------------------------------------------------------------------

# The bank index is the only number that differs between the macros' names,
# so dictionary order is bank order.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(BANK_MACRO)} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "floorplan.tcl: expected 4 banks of $::env(BANK_MACRO), found [llength $banks]"
}

foreach name $banks index {0 1 2 3} {
  lassign $lane_plan(bank$index) bank_y orient
  place_macro -macro_name $name -location [list $lane_plan(macro_x) $bank_y] -orientation $orient -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus LOCKED
  puts "bank $index: $name at $lane_plan(macro_x) $bank_y $orient"
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_layer Metal4
set pin_size {0.30 1.00}

proc port_base {name} {
  regsub {\[[0-9]+\]$} $name {} base
  return $base
}

proc port_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# evenly over the range, on the Metal4 tracks (0.48 um)
proc spread_pins {names low high y layer size} {
  set track 0.48
  set count [llength $names]
  set step [expr {($high - $low) / double($count)}]
  set position 0
  foreach name $names {
    set x [expr {round(($low + ($position + 0.5) * $step) / $track) * $track}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
    incr position
  }
}

# ports by base name, bits in ascending order
set ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  dict lappend ports [port_base $name] $name
}
dict for {base names} $ports {
  dict set ports $base [lsort -command {apply {{a b} {expr {[port_index $a] - [port_index $b]}}}} $names]
}

# links on the north edge in link order, link 0 westmost
set link_count [llength [dict get $ports link_valid]]
set hit_width [expr {[llength [dict get $ports link_data]] / $link_count}]
set north {}
for {set link 0} {$link < $link_count} {incr link} {
  lappend north [lindex [dict get $ports link_valid] $link]
  lappend north {*}[lrange [dict get $ports link_data] [expr {$link * $hit_width}] [expr {($link + 1) * $hit_width - 1}]]
}
spread_pins $north {*}$lane_plan(north_pins) $die_uy $pin_layer $pin_size

# other partition pins on the south edge, by interface
set south {}
foreach base $lane_plan(south_order) {
  if {![dict exists $ports $base]} {
    error "floorplan.tcl: no port $base"
  }
  lappend south {*}[dict get $ports $base]
}
spread_pins $south {*}$lane_plan(south_pins) $die_ly $pin_layer $pin_size

# clock at the middle of the south edge
place_pin -pin_name clk -layer $pin_layer -location [list $lane_plan(clock_x) $die_ly] -pin_size $pin_size -force_to_die_boundary

# every port placed
set placed [concat $north $south clk]
dict for {base names} $ports {
  foreach name $names {
    if {$name ni $placed} {
      error "floorplan.tcl: port $name has no place in the plan"
    }
  }
}

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/scan_swap.tcl
