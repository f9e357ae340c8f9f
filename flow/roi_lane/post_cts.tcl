# ==============================================================================
# post_cts.tcl    Banks on the register tree, leaves balanced, repair
# ==============================================================================

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set clock_cell [[ord::get_db] findMaster $::env(LANE_CLOCK_CELL)]
set_propagated_clock [all_clocks]

source $::env(LANE_FLOW)/clock_balance.tcl

# ------------------------------------------------------------------------------
# Banks on the register tree
# ------------------------------------------------------------------------------

# Each bank gets a buffer of its own beside its clock pins, driven from the
# net that feeds the nearest leaf buffer with a free fanout slot, so that the
# bank is clocked as a sibling of that leaf's registers.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match "clkbuf_leaf_*" [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {[llength [$input getITerms]] < 8} {
    lappend leaf_buffers $inst
  }
}
set banks [dict create]
foreach pin $::lane_bank_clock_pins {
  dict lappend banks [lindex $pin 0] [lindex $pin 1]
}
set index 0
dict for {bank mterms} $banks {
  set bank_pin [[$bank findITerm [lindex $mterms 0]] getBBox]
  set px [expr {([$bank_pin xMin] + [$bank_pin xMax]) / 2}]
  set py [expr {([$bank_pin yMin] + [$bank_pin yMax]) / 2}]
  set best ""
  foreach leaf $leaf_buffers {
    lassign [centre $leaf] lx ly
    set distance [expr {abs($lx - $px) + abs($ly - $py)}]
    if {[llength [[[$leaf findITerm A] getNet] getITerms]] >= 8} continue
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $leaf $distance]
    }
  }
  if {$best eq ""} {
    error "post_cts: no leaf buffer with a free fanout slot for [$bank getName]"
  }
  set leaf [lindex $best 0]
  set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_bank_$index]
  set halo [expr {round(2.0 * $dbu)}]
  set by [expr {$py > [lindex [centre $bank] 1] ? [[$bank getBBox] yMax] + $halo : [[$bank getBBox] yMin] - $halo - [[$leaf getMaster] getHeight]}]
  $buffer setLocation $px $by
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_bank_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm X] connect $net
  foreach mterm $mterms {
    [$bank findITerm $mterm] connect $net
  }
  puts [format "post_cts: %s on %s, beside %s (%.0f um)" [$bank getName] [$net getName] \
    [$leaf getName] [expr {[lindex $best 1] / double($dbu)}]]
  incr index
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Far sinks on a buffer of their own
# ------------------------------------------------------------------------------

# The tree builder can leave a register several hundred um from the buffer
# that drives it (a branch point over a bank, or the BIST engine's flops along
# the south edge), and its clock slew then breaks the limit. Registers beyond
# LANE_CLOCK_REACH um of their driver get a buffer at the middle of each
# group that lies within that distance of its farthest member.
set reach [expr {round($::env(LANE_CLOCK_REACH) * $dbu)}]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  lassign [centre [$driver getInst]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    if {![is_sink $iterm]} continue
    lassign [centre [$iterm getInst]] sx sy
    if {abs($sx - $dx) + abs($sy - $dy) > $reach} {
      lappend far [list [expr {abs($sx - $dx) + abs($sy - $dy)}] $sx $sy $iterm]
    }
  }
  # Where the driver is a buffer whose input net has room, the new buffer
  # hangs beside it, so the group keeps its number of stages.
  set input [clock_input [$driver getInst]]
  if {$input ne "" && [string match "*buf*" [[[$driver getInst] getMaster] getName]]} {
    set room [expr {8 - [llength [[$input getNet] getITerms]]}]
  } else {
    set room 0
  }
  set far [lsort -real -decreasing -index 0 $far]
  while {[llength $far] > 0} {
    lassign [lindex $far 0] -> seed_x seed_y
    set group {}
    set rest {}
    foreach entry $far {
      lassign $entry -> sx sy
      if {abs($sx - $seed_x) + abs($sy - $seed_y) <= $reach} {
        lappend group $entry
      } else {
        lappend rest $entry
      }
    }
    set far $rest
    set gx 0
    set gy 0
    foreach entry $group {
      set gx [expr {$gx + [lindex $entry 1]}]
      set gy [expr {$gy + [lindex $entry 2]}]
    }
    set buffer [odb::dbInst_create $block $clock_cell clk_reach_$moved]
    $buffer setLocation [expr {$gx / [llength $group]}] [expr {$gy / [llength $group]}]
    $buffer setPlacementStatus PLACED
    set own [odb::dbNet_create $block clk_reach_${moved}_net]
    $own setSigType CLOCK
    foreach entry $group {
      set iterm [lindex $entry 3]
      $iterm disconnect
      $iterm connect $own
    }
    if {$room > 0} {
      [$buffer findITerm A] connect [$input getNet]
      incr room -1
    } else {
      [$buffer findITerm A] connect $net
    }
    [$buffer findITerm X] connect $own
    incr moved
  }
}
puts "post_cts: $moved buffers for far sinks"
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Gates lifted, delay ahead of early bands and leaves
# ------------------------------------------------------------------------------

lift_gates {estimate_parasitics -placement}
balance_bands {estimate_parasitics -placement}
balance_leaves $::env(LANE_CLOCK_TARGET_QUANTILE) clk_delay {estimate_parasitics -placement}

source $::env(FLOW_COMMON)/post_cts.tcl
