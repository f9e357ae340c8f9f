# ==============================================================================
# worst_paths.tcl    Worst endpoints of one signed-off mode and corner
# ==============================================================================

# worst_paths.py runs this in openroad, once a level, mode and corner, with
# the files that sign-off's own session of that mode and corner read, and
# reads the lines tagged "worst:". Times are printed in ns.

foreach name {WORST_LIBS WORST_ODB WORST_SPEF WORST_SDC WORST_VARS WORST_ROOT WORST_SIDE WORST_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worst_paths.tcl: $name is not set"
  }
}
set side  $::env(WORST_SIDE)
set count $::env(WORST_COUNT)
set spef  $::env(WORST_SPEF)
set here  [pwd]

# ------------------------------------------------------------------------------
# Design and parasitics
# ------------------------------------------------------------------------------

suppress_message STA 1212
foreach lib $::env(WORST_LIBS) {
  read_liberty $lib
}
read_db $::env(WORST_ODB)

set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# ------------------------------------------------------------------------------
# Constraints, as sign-off reads them
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# Sign-off drops a clock latency set on a pin, which is meant for the tree
# builder alone, and skips loads on supply ports, which crash the timer.
rename ::sta::set_clock_latency_cmd ::sta::pin_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    ::sta::pin_clock_latency_cmd $clock $pin {*}$args
  }
}
foreach command {port_ext_pin_cap port_ext_wire_cap} {
  rename ::sta::set_$command ::sta::supply_$command
  proc ::sta::set_$command {port args} [format {
    if {[port_direction $port] ni {power ground}} {
      ::sta::supply_%s $port {*}$args
    }
  } $command]
}

# reference pin of each input delay, for the launch latency of port paths
set references [dict create]
rename ::sta::set_input_delay_cmd ::sta::referenced_input_delay_cmd
proc ::sta::set_input_delay_cmd {pin edge clock clock_edge reference args} {
  if {$reference ne "NULL" && $clock ne "NULL"} {
    dict set ::references [sta::get_full_name $pin] [sta::get_name $clock] $reference
  }
  ::sta::referenced_input_delay_cmd $pin $edge $clock $clock_edge $reference {*}$args
}

foreach {name value} $::env(WORST_VARS) {
  set ::$name $value
  set ::env($name) $value
}
cd $::env(WORST_ROOT)
foreach file $::env(WORST_SDC) {
  source $file
}
cd $here

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SDC asked for arrivals, so read the parasitics again, as sign-off does.
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance fF -resistance kohm
puts "worst: session $::env(SIGNOFF_MODE) $::env(SIGNOFF_CORNER) $side"
puts "worst: worst [format %.6f [expr {[sta::worst_slack_cmd $side] * 1e9}]]"

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Arrival at a clock pin of the launching clock edge, taken from the same
# side of the analysis as the launch.
proc clock_arrival {pin clock edge side} {
  set found {}
  foreach transition {rise fall} {
    set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name mark]
          && $name eq $clock && $mark eq $edge} {
        lappend found [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $found]} {
    error "worst_paths.tcl: no arrival of $clock $edge at [get_full_name $pin]"
  }
  return [tcl::mathfunc::$side {*}$found]
}

proc edge_time {clock edge} {
  [sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]
}

proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# ------------------------------------------------------------------------------
# Worst endpoints
# ------------------------------------------------------------------------------

# The worst few of each path group, merged. An endpoint in two groups keeps
# its worse path. WORST_FROM keeps the paths from one port.
set from {}
if {[info exists ::env(WORST_FROM)] && $::env(WORST_FROM) ne ""} {
  set from [list -from [get_ports $::env(WORST_FROM)]]
}
set ends {}
foreach end [sta::find_timing_paths -path_delay $side {*}$from -group_path_count $count -endpoint_path_count 1] {
  lappend ends [list [$end slack] $end]
}
set kept {}
set seen [dict create]
foreach entry [lsort -real -index 0 $ends] {
  set end [lindex $entry 1]
  set endpoint [get_full_name [$end pin]]
  if {[dict exists $seen $endpoint]} {
    continue
  }
  dict set seen $endpoint 1
  lappend kept $end
  if {[llength $kept] == $count} {
    break
  }
}

set rows {}
foreach end $kept {
  set path [$end path]
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$path start_path] tag] -> clock edge]} {
    error "worst_paths.tcl: no launching clock for $start_name"
  }

  # Launch latency at the register's clock pin, or at the reference pin of
  # a port's input delay. The launching arc counts as a cell delay.
  set points [get_property $end points]
  set pins [lreverse [$path pins]]
  set at [lsearch -exact $pins $start]
  set largest_cell {- - 0}
  if {$at > 0 && [sta::is_clock [lindex $pins $at-1]]} {
    set clock_pin [lindex $pins $at-1]
    set launch [clock_arrival $clock_pin $clock $edge $side]
    set instance [$start instance]
    set delay [expr {[[lindex $points 0] arrival] - $launch}]
    set largest_cell [list [get_full_name $instance] [[$instance cell] name] $delay]
  } elseif {[$start is_top_level_port] && [dict exists $references $start_name $clock]} {
    set launch [clock_arrival [dict get $references $start_name $clock] $clock $edge $side]
  } elseif {[$start is_top_level_port]} {
    set launch [edge_time $clock $edge]
  } else {
    error "worst_paths.tcl: no launch clock pin before $start_name"
  }
  set launch_latency [expr {$launch - [edge_time $clock $edge]}]

  # cell and wire arcs of the data path
  set largest_wire {- 0}
  set previous {}
  foreach point $points {
    set pin [$point pin]
    set arrival [$point arrival]
    if {$previous ne ""} {
      lassign $previous previous_pin previous_arrival
      set delay [expr {$arrival - $previous_arrival}]
      set driver [expr {![$pin is_top_level_port] && [sta::pin_direction $pin] in {output tristate bidirect}}]
      if {$driver && $delay > [lindex $largest_cell 2]} {
        set instance [$pin instance]
        set largest_cell [list [get_full_name $instance] [[$instance cell] name] $delay]
      } elseif {!$driver && $delay > [lindex $largest_wire 1]} {
        set net [expr {[$pin is_top_level_port] ? [$previous_pin net] : [$pin net]}]
        set largest_wire [list [expr {$net eq "NULL" ? [get_full_name $pin] : [get_full_name $net]}] $delay]
      }
    }
    set previous [list $pin $arrival]
  }

  # capture latency at the capturing clock pin or the output's reference pin
  set capture [$end target_clk_path]
  if {$capture eq "NULL"} {
    set capture_latency 0
  } else {
    set capture_latency [expr {[$capture arrival] - [[$end target_clk_edge] time]}]
  }

  lappend rows [list [$end pin] [$end check_role] [ns [$end slack]] $start_name [get_full_name [$end pin]] \
    [lindex $largest_cell 0] [lindex $largest_cell 1] [ns [lindex $largest_cell 2]] \
    [lindex $largest_wire 0] [ns [lindex $largest_wire 1]] \
    [ns $launch_latency] [ns $capture_latency] [ns [$end margin]]]
}

# ------------------------------------------------------------------------------
# Common-path pessimism and full paths
# ------------------------------------------------------------------------------

# The timer keeps the common-path pessimism to itself, so it is read from the
# endpoint's own full report, in the path whose slack is the listed one. A
# new search frees the path ends above, so only names and numbers go on.
set report_file [expr {[info exists ::env(WORST_REPORT)] ? $::env(WORST_REPORT) : ""}]
if {$report_file ne ""} {
  close [open $report_file w]
}
foreach row $rows {
  set endpoint [lindex $row 0]
  set slack [lindex $row 2]
  sta::redirect_string_begin
  report_checks -path_delay $side {*}$from -to $endpoint -format full_clock_expanded \
    -fields {input_pins slew cap fanout} -digits 6
  set text [sta::redirect_string_end]
  if {$report_file ne ""} {
    set report [open $report_file a]
    puts -nonewline $report $text
    close $report
  }

  set crpr ""
  foreach part [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $part -> reported]} {
      error "worst_paths.tcl: no slack in the report to [get_full_name $endpoint]"
    }
    # The report and the search can differ in the last digit (top-26's
    # u_lane3/scan_en: 18.830647 ns in the report, 18.830645 ns found), so
    # a path within 1e-5 ns of the listed slack is taken.
    if {abs($reported - $slack) > 1e-5} {
      continue
    }
    set crpr 0
    regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $part -> crpr
    break
  }
  if {$crpr eq ""} {
    error "worst_paths.tcl: no path of slack $slack in the report to [get_full_name $endpoint]"
  }
  puts [join [concat [list "worst: end"] [lrange $row 1 end] [list [format %.6f $crpr]]] \t]
}
puts "worst: end_count [llength $rows]"
puts "worst: done"
