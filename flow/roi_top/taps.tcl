# =============================================================================
# taps.tcl    Supply taps on TopMetal2 at the north and south edges
# =============================================================================

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set die_y1 [expr { round([lindex $floorplan_die 3] * $dbu) }]
set half [expr { round([dict get $floorplan_supply tap_width] * $dbu / 2) }]
set clearance [expr { round([dict get $floorplan_supply tap_clearance] * $dbu) }]

# -----------------------------------------------------------------------------
# TopMetal2 straps of a rail, south to north, and a via's top layer
# -----------------------------------------------------------------------------
proc rail_straps { net layer } {
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] && [$sbox getTechLayer] eq $layer } {
        lappend straps $sbox
      }
    }
  }
  lsort -command { apply {{a b} { expr { [$a yMin] - [$b yMin] } }} } $straps
}

proc via_top { sbox } {
  set via [$sbox getTechVia]
  if { $via eq "NULL" } {
    set via [$sbox getBlockVia]
  }
  $via getTopLayer
}

# -----------------------------------------------------------------------------
# One tap: a TopMetal2 finger from the rail's outermost strap to the die edge
# -----------------------------------------------------------------------------
# The finger crosses the other rail's outermost strap, which is cut back
# around it together with its TopMetal2 vias under the cut.
foreach tap [dict get $floorplan_supply taps] {
  set net [$block findNet [dict get $tap net]]
  set other [$block findNet [expr { [dict get $tap net] eq "VDD" ? "VSS" : "VDD" }]]
  set x [expr { round([dict get $tap x] * $dbu) }]
  set x0 [expr { $x - $half }]
  set x1 [expr { $x + $half }]
  set own [rail_straps $net $tm2]
  set crossed [rail_straps $other $tm2]

  if { [dict get $tap edge] eq "north" } {
    set strap [lindex $own end]
    set y0 [$strap yMin]
    set y1 $die_y1
  } else {
    set strap [lindex $own 0]
    set y0 0
    set y1 [$strap yMax]
  }

  foreach sbox $crossed {
    if { [$sbox yMax] <= $y0 || [$sbox yMin] >= $y1 || [$sbox xMax] <= $x0 || [$sbox xMin] >= $x1 } {
      continue
    }
    set swire [$sbox getSWire]
    set gap0 [expr { $x0 - $clearance }]
    set gap1 [expr { $x1 + $clearance }]
    foreach piece [$swire getWires] {
      if { [$piece isVia] && [via_top $piece] eq $tm2 && [$piece xMax] > $gap0 && [$piece xMin] < $gap1 \
          && [$piece yMax] > [$sbox yMin] && [$piece yMin] < [$sbox yMax] } {
        odb::dbSBox_destroy $piece
      }
    }
    set left  [list [$sbox xMin] [$sbox yMin] $gap0 [$sbox yMax]]
    set right [list $gap1 [$sbox yMin] [$sbox xMax] [$sbox yMax]]
    set shape [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $tm2 {*}$left $shape
    odb::dbSBox_create $swire $tm2 {*}$right $shape
  }

  odb::dbSBox_create [$strap getSWire] $tm2 $x0 $y0 $x1 $y1 STRIPE

  set term [$block findBTerm [$net getName]]
  if { $term eq "NULL" } {
    set term [odb::dbBTerm_create $net [$net getName]]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
  }
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin $tm2 $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
  puts [format "taps: %s %s edge at x %.2f um" [$net getName] [dict get $tap edge] [expr { $x / double($dbu) }]]
}
