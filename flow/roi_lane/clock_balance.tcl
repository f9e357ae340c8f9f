# ==============================================================================
# clock_balance.tcl    Clock tree helpers and delay ahead of early leaves
# ==============================================================================

proc centre { inst } {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# register or bank clock pin; a clock gate is a branch of the tree
proc is_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    return 1
  }
  expr {[$iterm isClocked] && ![string match "*slgcp*" [$master getName]]}
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# a cell ahead of an input pin, placed at the pin's instance
proc insert_ahead { iterm master name } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
  set source [$iterm getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$inst findITerm A] connect $source
  [$inst findITerm X] connect $net
  return $inst
}

# ------------------------------------------------------------------------------
# Arrivals at the sinks by the net that clocks them
# ------------------------------------------------------------------------------

proc leaf_arrivals {} {
  set result [dict create]
  report_worst_slack -max > /dev/null
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_sink $iterm]} continue
    dict lappend result [[$iterm getNet] getName] [get_property $pin arrival_max_rise]
  }
  return $result
}

proc mean { values } {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc spread_report { label } {
  set all {}
  dict for {net values} [leaf_arrivals] {
    lappend all {*}$values
  }
  set all [lsort -real $all]
  puts [format "clock_balance: %s, %d sinks from %.3f to %.3f ns, mean %.3f ns" $label \
    [llength $all] [lindex $all 0] [lindex $all end] [mean $all]]
  return $all
}

# ------------------------------------------------------------------------------
# Delay ahead of early leaves
# ------------------------------------------------------------------------------

# Every net that clocks registers is delayed until its latest sink is within
# half a step of the target, a fixed quantile of all arrivals. A net that
# clocks only registers gets the cells ahead of its driver. Where a branch
# buffer also drives registers directly, those registers are one stage early
# and get a buffer of their own, with cells ahead of it in later rounds. The
# late tail above the target is left as built. The command refresh brings the
# parasitics up to date after each round.
proc balance_leaves { quantile prefix refresh } {
  set block [ord::get_db_block]
  set clock_cell [[ord::get_db] findMaster $::env(LANE_CLOCK_CELL)]
  set all [spread_report "before balancing"]
  set target [lindex $all [expr {int([llength $all] * $quantile)}]]
  set step_master [[ord::get_db] findMaster $::env(LANE_CLOCK_DELAY_CELL)]
  set step $::env(LANE_CLOCK_DELAY_STEP)
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    dict for {name values} [leaf_arrivals] {
      set late [tcl::mathfunc::max {*}$values]
      set cells [expr {int(($target - $late) / $step + 0.5)}]
      if {$cells <= 0} continue
      set net [$block findNet $name]
      set driver [driver_of $net]
      set sinks {}
      set branches 0
      foreach iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        if {[is_sink $iterm]} {
          lappend sinks $iterm
        } else {
          incr branches
        }
      }
      if {$branches > 0} {
        # registers on a branch net: a buffer of their own, then the cells
        set buffer [odb::dbInst_create $block $clock_cell ${prefix}_[incr count]]
        $buffer setLocation {*}[[[lindex $sinks 0] getInst] getLocation]
        $buffer setPlacementStatus PLACED
        set own [odb::dbNet_create $block ${prefix}_${count}_net]
        $own setSigType CLOCK
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $own
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $own
        # the new stage may be all the delay needed: the next round decides
        set pin [$buffer findITerm A]
        set cells 0
        incr added
      } else {
        set pin [clock_input [$driver getInst]]
        if {$pin eq ""} continue
      }
      for {set i 0} {$i < $cells} {incr i} {
        insert_ahead $pin $step_master ${prefix}_[incr count]
        incr added
      }
    }
    uplevel #0 $refresh
    spread_report "balancing round $round, $added cells"
    if {$added == 0} break
  }
  puts [format "clock_balance: target %.3f ns, %d cells" $target $count]
}

