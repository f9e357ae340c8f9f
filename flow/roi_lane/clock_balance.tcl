# ==============================================================================
# clock_balance.tcl    Clock tree helpers and delay ahead of early leaves
# ==============================================================================

source $::env(FLOW_COMMON)/clock_stage.tcl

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
  clock_stage $master $name [[$iterm getInst] getLocation] [$iterm getNet] [list $iterm]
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
        set buffer [clock_stage $clock_cell ${prefix}_[incr count] \
          [[[lindex $sinks 0] getInst] getLocation] $net $sinks]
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


# ------------------------------------------------------------------------------
# Delay ahead of early band taps
# ------------------------------------------------------------------------------

# Each band's cluster (clock_tree.tcl) is delayed until its mean arrival is
# closest to the latest band's: cells from LANE_CLOCK_BAND_DELAY_CELLS go
# ahead of the band's tap, the largest first while the shortfall exceeds one
# and a half of its measured step. A sink belongs to the band its clock pin
# lies in.
proc band_of { iterm } {
  global lane_plan
  set box [$iterm getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
  expr {$y < [lindex $lane_plan(readout) 0] ? "output" : ($y < [lindex $lane_plan(ingest) 0] ? "readout" : "ingest")}
}

proc band_arrivals {} {
  set result [dict create output {} readout {} ingest {}]
  report_worst_slack -max > /dev/null
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_sink $iterm]} continue
    dict lappend result [band_of $iterm] [get_property $pin arrival_max_rise]
  }
  return $result
}

proc balance_bands { refresh } {
  global lane_plan
  source $::env(LANE_PLAN)
  source $::env(OBJECTS_DIR)/lane_clock_clusters.tcl
  set block [ord::get_db_block]
  set cells $::env(LANE_CLOCK_BAND_DELAY_CELLS)
  set now [band_arrivals]
  set target 0.0
  dict for {band values} $now {
    if {[llength $values] == 0} {
      error "clock_balance: no timed sink in the $band band"
    }
    set target [expr {max($target, [mean $values])}]
  }
  dict for {band tap_name} $lane_clock_taps {
    set tap [$block findInst $tap_name]
    if {$tap eq "NULL"} {
      error "clock_balance: no tap buffer $tap_name"
    }
    set before [mean [dict get $now $band]]
    set mean_now $before
    set count 0
    while {$mean_now < $target} {
      set largest [lindex $cells 0]
      set trial $cells
      if {[info exists step($largest)] && $target - $mean_now > 1.5 * $step($largest)} {
        set trial [list $largest]
      }
      set inst ""
      set best ""
      foreach cell $trial {
        if {$inst eq ""} {
          set inst [insert_ahead [$tap findITerm A] [[ord::get_db] findMaster $cell] clk_band_${band}_[incr count]]
        } else {
          $inst swapMaster [[ord::get_db] findMaster $cell]
        }
        uplevel #0 $refresh
        set after [mean [dict get [band_arrivals] $band]]
        set step($cell) [expr {$after - $mean_now}]
        if {$best eq "" || abs($after - $target) < abs([lindex $best 1] - $target)} {
          set best [list $cell $after]
        }
      }
      if {[llength $trial] > 1 && abs([lindex $best 1] - $target) >= abs($mean_now - $target)} {
        # no cell brings the mean closer: the last one comes out again
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm X] getNet]
        odb::dbInst_destroy $inst
        [$tap findITerm A] disconnect
        [$tap findITerm A] connect $input
        odb::dbNet_destroy $output
        uplevel #0 $refresh
        incr count -1
        break
      }
      $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
      set mean_now [lindex $best 1]
    }
    uplevel #0 $refresh
    puts [format "clock_balance: %s band from %.3f to %.3f ns against %.3f ns, %d delay cells" \
      $band $before [mean [dict get [band_arrivals] $band]] $target $count]
  }
}

# ------------------------------------------------------------------------------
# Clock gates lifted toward their tap
# ------------------------------------------------------------------------------

# The tree builder hangs each clock gate on a leaf like a register, and the
# gate and its own tree then come on top: its registers are late against the
# rest of their band. A late gate's clock pin moves to the input net of its
# driver, one stage nearer the tap, while that net has room under the fanout
# limit and the gated registers' mean stays later than the band's by more
# than half the stage saved.
proc gated_sinks { net } {
  set result {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[is_sink $iterm]} {
      lappend result [[$iterm getInst] getName]
    } else {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend result {*}[gated_sinks [$output getNet]]
        }
      }
    }
  }
  return $result
}

proc sink_means { gate_sinks } {
  set gated {}
  set free [dict create output {} readout {} ingest {}]
  report_worst_slack -max > /dev/null
  foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_sink $iterm]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $gate_sinks [[$iterm getInst] getName]]} {
      lappend gated $arrival
    } else {
      dict lappend free [band_of $iterm] $arrival
    }
  }
  list $gated $free
}

proc lift_gates { refresh } {
  global lane_plan
  source $::env(LANE_PLAN)
  set block [ord::get_db_block]
  foreach gate [$block getInsts] {
    if {![string match "*slgcp*" [[$gate getMaster] getName]]} continue
    set gate_sinks [dict create]
    foreach name [gated_sinks [[$gate findITerm GCLK] getNet]] {
      dict set gate_sinks $name 1
    }
    set clock_pin [$gate findITerm CLK]
    set band [band_of $clock_pin]
    lassign [sink_means $gate_sinks] gated free
    set before [expr {[mean $gated] - [mean [dict get $free $band]]}]
    set late $before
    set lifts 0
    while 1 {
      set driver [driver_of [$clock_pin getNet]]
      if {$driver eq "" || ![string match "*buf*" [[[$driver getInst] getMaster] getName]]} break
      set input [clock_input [$driver getInst]]
      if {$input eq "" || [llength [[$input getNet] getITerms]] > 8} break
      set name [[$driver getInst] getName]
      set saved [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      if {$late < 0.5 * $saved} break
      $clock_pin disconnect
      $clock_pin connect [$input getNet]
      incr lifts
      uplevel #0 $refresh
      lassign [sink_means $gate_sinks] gated free
      set late [expr {[mean $gated] - [mean [dict get $free $band]]}]
    }
    puts [format "clock_balance: %s, %d registers, %.3f ns late against the %s band, %.3f ns after %d lifts" \
      [$gate getName] [dict size $gate_sinks] $before $band $late $lifts]
  }
}
