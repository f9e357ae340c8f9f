# =============================================================================
# interfaces.tcl    Link buffers and frame buffer registers at their pins
# =============================================================================

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
lassign [lmap value $floorplan_strip { expr { round($value * $dbu) } }] strip_x0 strip_y0 strip_x1 strip_y1

# -----------------------------------------------------------------------------
# Strip opened after global placement
# -----------------------------------------------------------------------------
# The strip is blocked while the band is placed, since global placement would
# otherwise fill it with band logic whose nets then detour through the channels.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$box yMin] == $strip_y0 && [$box yMax] == $strip_y1 } {
    odb::dbBlockage_destroy $blockage
  }
}

# -----------------------------------------------------------------------------
# Each link port buffer above the lane pin it drives
# -----------------------------------------------------------------------------
set moved 0
foreach term [$block getBTerms] {
  if { ![string match link* [$term getName]] } {
    continue
  }
  foreach load [[$term getNet] getITerms] {
    set buffer [$load getInst]
    set lane_pin ""
    foreach pin [$buffer getITerms] {
      if { ![$pin isOutputSignal] } {
        continue
      }
      foreach sink [[$pin getNet] getITerms] {
        if { [[[$sink getInst] getMaster] getName] eq "roi_lane" } {
          set lane_pin $sink
        }
      }
    }
    if { $lane_pin eq "" } {
      error "interfaces: [$term getName] reaches no lane pin through [$buffer getName]"
    }
    set x [expr { [lindex [$lane_pin getAvgXY] 1] - [[$buffer getMaster] getWidth] / 2 }]
    $buffer setLocation $x [expr { ($strip_y0 + $strip_y1) / 2 }]
    $buffer setPlacementStatus PLACED
    incr moved
  }
}
puts "interfaces: $moved link port buffers placed above their lane pins"

# -----------------------------------------------------------------------------
# Frame buffer registers on the pin side of their macro
# -----------------------------------------------------------------------------
# The read data has only the little time that is left after the macro's
# access, so each register on a macro's data, address or control pin sits
# over that pin.
# A register on pins of both halves stays over the first one.
set row_y [expr { round([lindex $floorplan_register_rows 1] * $dbu) }]
set placed [dict create]
foreach inst [$block getInsts] {
  if { ![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    foreach other [$net getITerms] {
      set register [$other getInst]
      set master [$register getMaster]
      set facing [expr { [$pin isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal] }]
      if { [$master isBlock] || ![$master isSequential] || !$facing
           || [[$other getMTerm] getSigType] eq "CLOCK" || [dict exists $placed [$register getName]] } {
        continue
      }
      set x [expr { [lindex [$pin getAvgXY] 1] - [$master getWidth] / 2 }]
      $register setLocation $x $row_y
      $register setPlacementStatus PLACED
      dict set placed [$register getName] 1
    }
  }
}
puts "interfaces: [dict size $placed] frame buffer registers placed over their macro pins"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# buffers from timing-driven placement
global_connect
source $::env(FLOW_COMMON)/scan_stitch.tcl
global_connect
