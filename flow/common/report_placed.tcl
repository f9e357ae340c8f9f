# ==============================================================================
# report_placed.tcl    Timing, area and congestion of a placed level
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $::env(REPORT_ODB)] [file tail $::env(REPORT_SDC)]
estimate_parasitics -placement

set report_channel [open $::env(REPORT_FILE) w]
proc note {text} {
  upvar report_channel report_channel
  puts $report_channel $text
  puts $text
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set logic 0
set buffers 0
set flops 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  set name [$master getName]
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[regexp {^sg13g2_(buf|dlygate)} $name]} {
    incr buffers
  } elseif {[regexp {^sg13g2_tie} $name]} {
    continue
  } else {
    incr logic
  }
  if {[regexp {^sg13g2_s?df} $name]} {
    incr flops
  }
}
note "cells: $logic logic (no buffers or ties), $buffers buffers, $flops flops"
note [format "standard-cell area: %.0f um2" $area]

# ------------------------------------------------------------------------------
# Setup at the slow corner
# ------------------------------------------------------------------------------

note [format "setup WNS (slow): %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
note [format "setup TNS (slow): %.1f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
note "setup violating endpoints: [sta::endpoint_violation_count max]"
note [format "hold WNS (slow and fast): %.3f ns, %d endpoints" [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::endpoint_violation_count min]]

utl::redirectStringBegin
report_checks -path_delay max -corner slow -group_path_count 5000 -endpoint_path_count 1 -format end
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout cap slew} -digits 3
set paths [utl::redirectStringEnd]
puts $report_channel $paths

# ------------------------------------------------------------------------------
# Clock arrival at the registers, once the tree is built
# ------------------------------------------------------------------------------

if {[info exists ::env(REPORT_CLOCKS)]} {
  set_propagated_clock [all_clocks]
  utl::redirectStringBegin
  report_clock_latency -include_internal_latency -digits 3
  note [utl::redirectStringEnd]
}


if {![info exists ::env(REPORT_SKIP_ROUTE)]} {
  utl::redirectStringBegin
  global_route -allow_congestion -verbose
  set route_log [utl::redirectStringEnd]
  foreach line [split $route_log "\n"] {
    if {[regexp {Total|Metal[0-9]|overflow|Overflow} $line]} {
      puts $report_channel $line
    }
  }
}

close $report_channel
