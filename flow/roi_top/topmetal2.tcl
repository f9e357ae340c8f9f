# =============================================================================
# topmetal2.tcl    TopMetal2 bars, lane straps and their jumpers
# =============================================================================

# The lanes own every layer up to TopMetal1, so the top's only conductor
# across them is TopMetal2, and it runs north-south there: each full-height
# supply pin of a lane gets a strap of its own net from the band to the north
# edge, where the north taps lie. In the band, TopMetal2 runs east-west in
# bars of both rails; the two highest are the buses that the straps end in.
# Straps of the upper bus's rail run into it. Straps of the other rail stop
# short of it and reach the lower bus by a TopMetal1 jumper under it. The
# vias come from the second pdngen pass in pdn.tcl.

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tech [ord::get_db_tech]
set tm1 [$tech findLayer TopMetal1]
set tm2 [$tech findLayer TopMetal2]
set supply $floorplan_supply

proc dbu { um } {
  expr { round($um * [[ord::get_db_block] getDefUnits]) }
}

set swires [dict create]
foreach name {VDD VSS} {
  dict set swires $name [odb::dbSWire_create [$block findNet $name] ROUTED]
}

# -----------------------------------------------------------------------------
# Bars across the band, from the die's west edge to its east edge
# -----------------------------------------------------------------------------
lassign $floorplan_die die_x0 die_y0 die_x1 die_y1
foreach bar [dict get $supply bars] {
  lassign $bar name y0 y1
  odb::dbSBox_create [dict get $swires $name] $tm2 [dbu $die_x0] [dbu $y0] [dbu $die_x1] [dbu $y1] STRIPE
}

# -----------------------------------------------------------------------------
# Heights of straps and jumpers
# -----------------------------------------------------------------------------
set buses [dict get $supply bus]
set upper [expr { [lindex [dict get $buses VDD] 0] > [lindex [dict get $buses VSS] 0] ? "VDD" : "VSS" }]
set lower [expr { $upper eq "VDD" ? "VSS" : "VDD" }]
set gap [dict get $supply tm2_gap]
set lane_bottom [lindex [dict get [lindex $floorplan_lanes 0] box] 1]
set jumper_top [expr { $lane_bottom - [dict get $supply lane_clearance] }]
set jumper_bottom [lindex [dict get $buses $lower] 0]
set short_end [expr { $jumper_top - [dict get $supply jumper_overlap] }]
if { $short_end < [lindex [dict get $buses $upper] 1] + $gap } {
  error "topmetal2: $lower straps end at $short_end um, too close to the $upper bus"
}
set strap_bottom [dict create $upper [lindex [dict get $buses $upper] 0] $lower $short_end]
set half_strap [expr { [dict get $supply strap_width] / 2.0 }]
set half_jumper [expr { [dict get $supply jumper_width] / 2.0 }]

# -----------------------------------------------------------------------------
# One strap over each full-height supply pin of each lane
# -----------------------------------------------------------------------------
set straps 0
set jumpers 0
foreach lane $floorplan_lanes {
  set inst [$block findInst [dict get $lane name]]
  if { [$inst getOrient] ne "R0" } {
    error "topmetal2: [$inst getName] is [$inst getOrient], straps are drawn for R0"
  }
  set x0 [lindex [$inst getLocation] 0]
  set lane_height [[$inst getMaster] getHeight]
  foreach mterm [[$inst getMaster] getMTerms] {
    set name [$mterm getName]
    if { $name ni {VDD VSS} } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] ne $tm1 || [$box getDY] < $lane_height / 2 } {
          continue
        }
        set centre [expr { ($x0 + ([$box xMin] + [$box xMax]) / 2.0) / $dbu }]
        odb::dbSBox_create [dict get $swires $name] $tm2 \
          [dbu [expr { $centre - $half_strap }]] [dbu [dict get $strap_bottom $name]] \
          [dbu [expr { $centre + $half_strap }]] [dbu $die_y1] STRIPE
        incr straps
        if { $name eq $lower } {
          odb::dbSBox_create [dict get $swires $name] $tm1 \
            [dbu [expr { $centre - $half_jumper }]] [dbu $jumper_bottom] \
            [dbu [expr { $centre + $half_jumper }]] [dbu $jumper_top] STRIPE
          incr jumpers
        }
      }
    }
  }
}
puts "topmetal2: [llength [dict get $supply bars]] bars, $straps straps, $jumpers jumpers"
