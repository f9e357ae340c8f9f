# ==============================================================================
# lockup.tcl    Lockup latch cell of the scan chains
# ==============================================================================

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# a lockup latch after the launching flop, open while its clock is low
proc lockup {block master tie flop index {output ""} {place ""}} {
  set name "scan_lockup_$index"
  set latch [odb::dbInst_create $block $master $name]
  lassign [centre $flop] x y
  if {$place ne ""} {
    lassign $place x y
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  [$latch findITerm D] connect [[$flop findITerm Q] getNet]
  [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
  set high [odb::dbInst_create $block $tie "${name}_tie"]
  $high setLocation $x $y
  $high setPlacementStatus PLACED
  set high_net [odb::dbNet_create $block "${name}_reset_b"]
  [$high findITerm L_HI] connect $high_net
  [$latch findITerm RESET_B] connect $high_net
  if {$output eq ""} {
    set output [odb::dbNet_create $block "${name}_q"]
  }
  [$latch findITerm Q] connect $output
  return $output
}
