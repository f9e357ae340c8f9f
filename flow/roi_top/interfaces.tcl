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
# Tie cells beside their loads
# -----------------------------------------------------------------------------
# The floorplan stage gives each tied input a tie cell of its own beside it,
# but global placement does not keep them there: in the top built on
# lane-20's views 165 tied pins lay over 100 um from their tie cell (at most
# 3.3 mm), and the ties of the frame buffer's mask and delay pins drove up
# to 2.3 mm of wire, 1.5 ns of slew at the slow corner (limit 0.595 ns).
# Each tie cell goes back beside the first pin it drives, within the core;
# detailed placement then legalizes it.
set core [$block getCoreArea]
set ties 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_tie* [$master getName]] } {
    continue
  }
  set target ""
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if { ![$pin isOutputSignal] || $net eq "NULL" } {
      continue
    }
    foreach load [$net getITerms] {
      if { $load ne $pin && $target eq "" } {
        set target $load
      }
    }
  }
  if { $target eq "" } {
    continue
  }
  lassign [$target getAvgXY] found x y
  if { !$found } {
    lassign [[$target getInst] getLocation] x y
  }
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2)) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2)) }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ties
}
puts "interfaces: $ties tie cells placed beside the pins they drive"

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# buffers from timing-driven placement
global_connect
source $::env(FLOW_COMMON)/scan_stitch.tcl
global_connect
