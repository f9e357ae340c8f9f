# =============================================================================
# taps.tcl    Supply taps on TopMetal2 at the north and south edges
# =============================================================================

# Each tap is a window of the die edge that belongs to one rail. At the south
# edge a finger as wide as the window runs from the edge to the rail's bus
# under the lanes, and the other rail's bars that it crosses are cut back
# around it. The finger is a row of strips (floorplan.py), each no wider than
# a bar, since TopMetal2 wider than 30 um needs slits; the bars of its own
# rail join them. At the north edge the rail's straps reach the edge, and the
# tap is the ends of those straps inside the window.

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set die_top [expr { round([lindex $floorplan_die 3] * $dbu) }]
set depth [expr { round([dict get $floorplan_supply tap_depth] * $dbu) }]
set clearance [expr { round([dict get $floorplan_supply tap_clearance] * $dbu) }]

# -----------------------------------------------------------------------------
# TopMetal2 shapes of a rail
# -----------------------------------------------------------------------------
proc rail_shapes { net layer } {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] eq $layer } {
        lappend shapes $sbox
      }
    }
  }
  return $shapes
}

proc tap_pin { net boxes } {
  set block [ord::get_db_block]
  set term [$block findBTerm [$net getName]]
  if { $term eq "NULL" } {
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
  }
  set pin [odb::dbBPin_create $term]
  foreach box $boxes {
    odb::dbBox_create $pin [[ord::get_db_tech] findLayer TopMetal2] {*}$box
  }
  $pin setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Cut a shape back around a window; its vias there go in tap_clearance.tcl
# -----------------------------------------------------------------------------
proc cut_around { sbox x0 x1 } {
  set swire [$sbox getSWire]
  set tm2 [$sbox getTechLayer]
  set shape [$sbox getWireShapeType]
  set pieces {}
  if { [$sbox xMin] < $x0 } {
    lappend pieces [list [$sbox xMin] [$sbox yMin] $x0 [$sbox yMax]]
  }
  if { [$sbox xMax] > $x1 } {
    lappend pieces [list $x1 [$sbox yMin] [$sbox xMax] [$sbox yMax]]
  }
  odb::dbSBox_destroy $sbox
  foreach piece $pieces {
    odb::dbSBox_create $swire $tm2 {*}$piece $shape
  }
}

# -----------------------------------------------------------------------------
# Taps
# -----------------------------------------------------------------------------
foreach tap [dict get $floorplan_supply taps] {
  set net [$block findNet [dict get $tap net]]
  set other [$block findNet [expr { [dict get $tap net] eq "VDD" ? "VSS" : "VDD" }]]
  set x0 [expr { round([dict get $tap x0] * $dbu) }]
  set x1 [expr { round([dict get $tap x1] * $dbu) }]

  if { [dict get $tap edge] eq "north" } {
    set boxes {}
    foreach sbox [rail_shapes $net $tm2] {
      if { [$sbox yMax] == $die_top && [$sbox xMin] >= $x0 && [$sbox xMax] <= $x1 } {
        lappend boxes [list [$sbox xMin] [expr { $die_top - $depth }] [$sbox xMax] $die_top]
      }
    }
    if { [llength $boxes] == 0 } {
      error "taps: no [$net getName] strap reaches the north edge in [dict get $tap x0] to [dict get $tap x1] um"
    }
    tap_pin $net $boxes
    puts [format "taps: %s north, %d strap ends in %.2f to %.2f um" [$net getName] [llength $boxes] \
      [dict get $tap x0] [dict get $tap x1]]
    continue
  }

  # south: a finger from the edge to the rail's bus under the lanes
  set bus [dict get $floorplan_supply bus [$net getName]]
  set y0 [expr { round([lindex $bus 0] * $dbu) }]
  set lowest "NULL"
  foreach sbox [rail_shapes $net $tm2] {
    if { [$sbox xMin] <= $x0 && [$sbox xMax] >= $x1 && [$sbox yMin] == $y0 } {
      set lowest $sbox
    }
  }
  if { $lowest eq "NULL" } {
    error "taps: no [$net getName] bus spans [dict get $tap x0] to [dict get $tap x1] um"
  }
  set y1 [$lowest yMax]
  foreach sbox [rail_shapes $other $tm2] {
    if { [$sbox yMin] < $y1 && [$sbox xMax] > $x0 && [$sbox xMin] < $x1 } {
      cut_around $sbox [expr { $x0 - $clearance }] [expr { $x1 + $clearance }]
    }
  }
  set boxes {}
  foreach strip [dict get $tap strips] {
    lassign $strip s0 s1
    set box [list [expr { round($s0 * $dbu) }] 0 [expr { round($s1 * $dbu) }] $y1]
    odb::dbSBox_create [$lowest getSWire] $tm2 {*}$box STRIPE
    lappend boxes $box
  }
  if { [lindex $boxes 0 0] != $x0 || [lindex $boxes end 2] != $x1 } {
    error "taps: [$net getName] south strips do not span [dict get $tap x0] to [dict get $tap x1] um"
  }
  tap_pin $net $boxes
  puts [format "taps: %s south, finger of %d strips %.2f to %.2f um" [$net getName] [llength $boxes] \
    [dict get $tap x0] [dict get $tap x1]]
}
source $::env(TOP_FLOW)/tap_clearance.tcl
