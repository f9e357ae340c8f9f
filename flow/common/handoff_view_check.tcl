# ==============================================================================
# handoff_view_check.tcl    Arcs of one timing view, read back
# ==============================================================================

# handoff_views.py runs this in a fresh sta session for each view and step,
# with only that view below a wrapper, and parses the lines tagged "probe".
# Step arcs reads the arcs themselves, step budgets the slack at the port
# budgets of sign-off's constraints, with the standard cells loaded for the
# driving cells.
if {$::env(CHECK_STEP) eq "budgets"} {
  read_liberty $::env(CHECK_CELLS)
}
# the view for max analysis, its early view for min
read_liberty -max $::env(CHECK_VIEW)
read_liberty -min $::env(CHECK_EARLY_VIEW)
read_verilog $::env(CHECK_WRAPPER)
link_design $::env(CHECK_TOP)

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

# Propagated clocks read the arcs as written. With ideal clocks sta takes the
# clock tree paths off them, as for any macro.
create_clock -name clk -period $::env(CHECK_CLK_PERIOD) [get_ports clk]
create_clock -name tck -period $::env(CHECK_TCK_PERIOD) [get_ports tck]
set_propagated_clock [all_clocks]

# One line for the worst path: slack, check margin and the arrival after the
# launching clock edge, in seconds, or "none" for no constrained path.
proc probe { kind port side args } {
  set ends [sta::find_timing_paths -path_delay $side {*}$args]
  if {![llength $ends]} {
    puts "probe $kind $port $side none"
    return
  }
  set end [lindex $ends 0]
  set launch 0
  if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
    set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  }
  puts "probe $kind $port $side [$end slack] [$end margin] [expr {[$end data_arrival_time] - $launch}]"
}

# ------------------------------------------------------------------------------
# Slack at the port budgets
# ------------------------------------------------------------------------------

# The external delays arrive with the reference register's latency added.
# The view is nominal, because write_timing_model leaves the derates out, so
# sign-off's derates are set again: sta applies them to the view's
# clock-to-output arcs, though not to its setup and hold arcs.
if {$::env(CHECK_STEP) eq "budgets"} {
  lassign $::env(CHECK_DERATES) early late
  set_timing_derate -early $early -cell_delay
  set_timing_derate -late  $late  -cell_delay
  foreach {clock setup hold} $::env(CHECK_UNCERTAINTY) {
    set_clock_uncertainty -setup $setup [get_clocks $clock]
    set_clock_uncertainty -hold  $hold  [get_clocks $clock]
  }
  foreach {port cell pin} $::env(CHECK_DRIVERS) {
    set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
  }
  foreach {port load} $::env(CHECK_LOADS) {
    set_load $load [get_ports $port]
  }
  foreach {port direction clock edge side delay} $::env(CHECK_DELAYS) {
    set fall [expr {$edge eq "fall" ? "-clock_fall" : ""}]
    set_${direction}_delay $delay -clock $clock {*}$fall -$side -add_delay [get_ports $port]
  }
  foreach {port direction clock edge side delay} $::env(CHECK_DELAYS) {
    if {$direction eq "input"} {
      probe slack $port $side -from [get_ports $port]
    } else {
      probe slack $port $side -to [get_ports $port]
    }
  }
  exit
}

# ------------------------------------------------------------------------------
# Insertion delay
# ------------------------------------------------------------------------------
sta::redirect_string_begin
report_clock_latency -clocks clk -include_internal_latency -digits 5
set text [sta::redirect_string_end]
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edge [expr {$from eq $to ? $from : ""}]
  } elseif {$edge ne "" && [regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $line -> low high]} {
    puts "probe insertion clk $edge $low $high"
  }
}

# ------------------------------------------------------------------------------
# Port arcs
# ------------------------------------------------------------------------------

# Each probed port gets a zero external delay on its clock and the load of
# the mode's constraints, so a check reports the arc itself.
foreach {port clock} $::env(CHECK_INPUTS) {
  set_input_delay 0 -clock $clock [get_ports $port]
}
foreach {port clock load} $::env(CHECK_OUTPUTS) {
  set_output_delay 0 -clock $clock [get_ports $port]
  set_load $load [get_ports $port]
}

foreach {port clock} $::env(CHECK_INPUTS) {
  probe setup $port max -from [get_ports $port]
  probe hold  $port min -from [get_ports $port]
}
foreach {port clock load} $::env(CHECK_OUTPUTS) {
  probe output $port max -to [get_ports $port]
  probe output $port min -to [get_ports $port]
}
