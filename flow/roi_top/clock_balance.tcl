# =============================================================================
# clock_balance.tcl    Delay of the top's clusters to the lanes' registers
# =============================================================================

# The lanes' registers see the clock at their pin's arrival plus the lane's
# own tree, which its slow timing view gives as the clock tree path. Each
# cluster of the top's registers (clock_tree.tcl) reaches the same mean
# arrival through delay cells inserted ahead of its tap's last buffer: each
# cell the one of CLOCK_DELAY_CELLS that brings the cluster's mean closest to
# the lanes'. Judged at the slow corner with the tree built and placement
# parasitics.

set block [ord::get_db_block]
source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
source $::env(OBJECTS_DIR)/clock_clusters.tcl
source $::env(FLOW_COMMON)/clock_stage.tcl
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# The lane's own clock tree path, from its slow view
# -----------------------------------------------------------------------------
proc lane_tree_path { lib } {
  set text [read [set file [open $lib]]]
  close $file
  set values {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first $kind $text]
    if { $at < 0 || ![regexp -start $at {values\("([0-9.]+)"\)} $text -> value] } {
      error "clock_balance: no $kind in $lib"
    }
    lappend values $value
  }
  return [expr { ([lindex $values 0] + [lindex $values 1]) / 2.0 }]
}

# -----------------------------------------------------------------------------
# Late arrivals at the lanes' pins and at each cluster's sinks
# -----------------------------------------------------------------------------
# the flow sources this file inside a procedure, so the map is global
set ::clock_member [dict create]
dict for {name sinks} $clock_clusters {
  foreach sink $sinks {
    dict set ::clock_member [string map {\\ {}} [lindex $sink 0]] $name
  }
}

proc arrivals {} {
  set result [dict create lanes {}]
  report_worst_slack -max > /dev/null
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell ref_name] eq "roi_lane" } {
      dict lappend result lanes [get_property $pin arrival_max_rise]
      continue
    }
    set name [string map {\\ {}} [get_full_name $cell]]
    if { [dict exists $::clock_member $name] } {
      dict lappend result [dict get $::clock_member $name] [get_property $pin arrival_max_rise]
    }
  }
  return $result
}

# the tree builder's clones of a tap buffer hang on the tap's input beside
# it, often at the end of a long wire. A buffer of the tap's cell at the tap
# drives them, so that they follow the tap behind its delay cells and no
# delay cell drives their wire. The trunk's, the H-tree's and the other taps'
# own stages (clk_*) stay: a tap of one stage shares its input with them.
proc clone_driver { buffer } {
  set input [[$buffer findITerm A] getNet]
  set clones {}
  foreach iterm [$input getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && $load ne $buffer && ![string match {clk_*} [$load getName]] } {
      lappend clones $iterm
    }
  }
  if { [llength $clones] == 0 } {
    return 0
  }
  set name [$buffer getName]_clones
  clock_stage [$buffer getMaster] $name [$buffer getLocation] $input $clones
  puts "clock_balance: [llength $clones] clones of [$buffer getName] behind $name"
  return 1
}

# a delay cell ahead of a tap buffer's input, placed at the buffer; the
# buffer and its clones' driver move behind it
proc delay_cell { buffer cell name } {
  set input [[$buffer findITerm A] getNet]
  set loads {}
  foreach iterm [$input getITerms] {
    if { [[$iterm getInst] getName] in [list [$buffer getName] [$buffer getName]_clones] } {
      lappend loads $iterm
    }
  }
  clock_stage [[ord::get_db] findMaster $cell] $name [$buffer getLocation] $input $loads
}

proc mean { values } {
  expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }
}

# -----------------------------------------------------------------------------
# Target
# -----------------------------------------------------------------------------
set tree_path [lane_tree_path $::env(LANE_VIEWS)/roi_lane_slow.lib]
set now [arrivals]
if { [llength [dict get $now lanes]] == 0 } {
  error "clock_balance: no lane clock pin is timed"
}
set target [expr { [mean [dict get $now lanes]] + $tree_path }]
puts [format "clock_balance: lanes' pins %.3f ns, their tree path %.3f ns, lane registers %.3f ns" \
  [mean [dict get $now lanes]] $tree_path $target]

# -----------------------------------------------------------------------------
# Delay cells ahead of each cluster's last tap buffer
# -----------------------------------------------------------------------------
set cells $::env(CLOCK_DELAY_CELLS)
dict for {cluster sinks} $clock_clusters {
  if { ![dict exists $now $cluster] } {
    error "clock_balance: no sink of cluster $cluster is timed"
  }
  set last [$block findInst [dict get $clock_taps $cluster]]
  if { $last eq "NULL" } {
    error "clock_balance: no tap buffer [dict get $clock_taps $cluster] for cluster $cluster"
  }
  if { [clone_driver $last] } {
    estimate_parasitics -placement
    set now [arrivals]
  }
  set mean_now [mean [dict get $now $cluster]]
  set before $mean_now
  set count 0
  while { $mean_now < $target } {
    incr count
    set cell_inst ""
    set best ""
    # while the shortfall exceeds the largest cell's measured step, that cell
    # goes in without trying the others
    set largest [lindex $cells 0]
    set trial $cells
    if { [info exists step($largest)] && $target - $mean_now > 1.5 * $step($largest) } {
      set trial [list $largest]
    }
    foreach cell $trial {
      if { $cell_inst eq "" } {
        set cell_inst [delay_cell $last $cell clk_delay_${cluster}_$count]
      } else {
        $cell_inst swapMaster [[ord::get_db] findMaster $cell]
      }
      estimate_parasitics -placement
      set after [mean [dict get [arrivals] $cluster]]
      set step($cell) [expr { $after - $mean_now }]
      if { $best eq "" || abs($after - $target) < abs([lindex $best 1] - $target) } {
        set best [list $cell $after]
      }
    }
    if { [llength $trial] > 1 && abs([lindex $best 1] - $target) >= abs($mean_now - $target) } {
      # no cell brings the mean closer: the last one comes out again
      set input [[$cell_inst findITerm A] getNet]
      set output [[$cell_inst findITerm X] getNet]
      set loads {}
      foreach iterm [$output getITerms] {
        if { [$iterm isInputSignal] } {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $cell_inst
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      incr count -1
      break
    }
    $cell_inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    set mean_now [lindex $best 1]
  }
  set now [arrivals]
  puts [format "clock_balance: cluster %s from %.3f to %.3f ns against %.3f ns, %d delay cells" \
    $cluster $before [mean [dict get $now $cluster]] $target $count]
}
estimate_parasitics -placement
global_connect
