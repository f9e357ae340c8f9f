# =============================================================================
# tap_clearance.tcl    Other rail's TopMetal2 cleared from the south fingers
# =============================================================================

# A south tap finger crosses bars of the other rail, which taps.tcl cuts back.
# Vias of the other rail that reach TopMetal2 there belong to other wires
# (the second pdngen pass), so every such via within the clearance of a finger
# is removed too.

set block [ord::get_db_block]
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set clearance [expr { round([dict get $floorplan_supply tap_clearance] * [$block getDefUnits]) }]

proc via_reaches { sbox layer } {
  set via [$sbox getTechVia]
  if { $via eq "NULL" } {
    set via [$sbox getBlockVia]
  }
  expr { [$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer }
}

set cleared 0
foreach name {VDD VSS} {
  set other [$block findNet [expr { $name eq "VDD" ? "VSS" : "VDD" }]]
  set term [$block findBTerm $name]
  if { $term eq "NULL" } {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      # south fingers start at the die's edge
      if { [$box getTechLayer] ne $tm2 || [$box yMin] != 0 } {
        continue
      }
      set x0 [expr { [$box xMin] - $clearance }]
      set x1 [expr { [$box xMax] + $clearance }]
      set y1 [expr { [$box yMax] + $clearance }]
      foreach swire [$other getSWires] {
        foreach sbox [$swire getWires] {
          if { [$sbox isVia] && [via_reaches $sbox $tm2] && [$sbox xMax] > $x0 && [$sbox xMin] < $x1 \
              && [$sbox yMin] < $y1 } {
            odb::dbSBox_destroy $sbox
            incr cleared
          }
        }
      }
    }
  }
}
puts "tap_clearance: $cleared vias of the other rail removed from the south fingers"
