# ==============================================================================
# handoff_timing.tcl    Hand-off constraints and timing views
# ==============================================================================

# Runs in sta on the final netlist and extraction, one mode and one corner a
# session. With several corners loaded, a view gets the slow corner's
# clock-to-output, and read_sdc adds to what an earlier mode set.
set step    $::env(HANDOFF_STEP)
set design  $::env(HANDOFF_DESIGN)
set mode    $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
set work    $::env(HANDOFF_WORK)
file mkdir $out_dir $work

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $design

# ------------------------------------------------------------------------------
# Extraction at this corner
# ------------------------------------------------------------------------------

# The extraction rules are nominal. Sign-off scales capacitance by its unit
# at the slow and fast corners, so each view reads a copy with that unit.
set corner $::env(HANDOFF_CORNER)
set spef   $work/${design}_$corner.spef
set source [open $::env(HANDOFF_SPEF)]
set text   [read $source]
close $source
if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $::env(HANDOFF_CAP_SCALE) PF" text] != 1} {
  error "handoff_timing: no line '*C_UNIT 1 PF' in $::env(HANDOFF_SPEF)"
}
set handle [open $spef w]
puts -nonewline $handle $text
close $handle
unset text
read_spef $spef

# ------------------------------------------------------------------------------
# Constraints of one mode, as sign-off reads them
# ------------------------------------------------------------------------------

# With the tree taken as built, the port budgets count from a register at
# the mean clock arrival (-reference_pin), as in sign-off. Without it they
# would count from the clock pin, 4 ns before that arrival at the slow corner.
if {$step eq "sdc"} {
  set ::SIGNOFF_MODE $mode
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  write_sdc -no_timestamp -digits 4 $out_dir/${design}_$mode.sdc
  exit
}

set slews $work/input_slews_${mode}_$corner.tcl

# ------------------------------------------------------------------------------
# Input transitions that the mode's driving cells give at this corner
# ------------------------------------------------------------------------------
if {$step eq "slews"} {
  read_sdc $out_dir/${design}_$mode.sdc
  set lines {}
  foreach port [get_ports [all_inputs]] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_slews -digits 4 $port
    set text [sta::redirect_string_end]
    if {![regexp {\^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $text -> rise fall]} {
      error "handoff_timing: no slew read for $name from '$text'"
    }
    lappend lines "set_input_transition -rise $rise \[get_ports {$name}\]"
    lappend lines "set_input_transition -fall $fall \[get_ports {$name}\]"
  }
  set handle [open $slews w]
  puts $handle [join $lines "\n"]
  close $handle
  puts "handoff_timing: [expr {[llength $lines] / 2}] input transitions, $mode mode at $corner"
  exit
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The driving cells are left out, because write_timing_model counts their
# delay into every arc. Each input gets the transition that its driving cell
# gave instead (step slews).
set source [open $out_dir/${design}_$mode.sdc]
set stripped $work/view_${mode}_$corner.sdc
set handle [open $stripped w]
set dropped 0
while {[gets $source line] >= 0} {
  if {[string match "set_driving_cell *" $line]} {
    incr dropped
  } else {
    puts $handle $line
  }
}
close $source
close $handle
if {$dropped == 0} {
  error "handoff_timing: no set_driving_cell found in the $mode constraints"
}

read_sdc $stripped
source $slews

# The parasitics are read again once the loads are set, as sign-off reads
# them: read before set_load, a port's wire gives up the capacitance of its
# load (ul_data[56] of top-26: 58.4 fF of wire with a 20 fF load, against
# 78.4 fF read after it).
read_spef $spef

# Functional views keep their first names. A test-mode view is its own
# library, so that a chip session can load it beside the functional one.
set view $out_dir/${design}_${mode}_$corner.lib
if {$mode eq "func"} {
  set view $out_dir/${design}_$corner.lib
  write_timing_model $view
} else {
  write_timing_model -library_name ${design}_${mode}_$corner -cell_name $design $view
}

# ------------------------------------------------------------------------------
# Insertion delay of clk
# ------------------------------------------------------------------------------

# write_timing_model gives clk a max_clock_tree_path of the lanes' clock pins
# alone, which leaves out the lanes' own trees and lies below the min. Both
# paths are set to the latency over every sink, the lanes' internal latency
# included, without derates as write_timing_model writes them.
unset_timing_derate
sta::redirect_string_begin
report_clock_latency -clocks clk -include_internal_latency -digits 5
set text [sta::redirect_string_end]
set latency [dict create]
set edge ""
foreach line [split $text "\n"] {
  if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
    set edge [expr {$from eq $to ? $from : ""}]
  } elseif {$edge ne "" && [regexp {^\s*([0-9.]+)\s+([0-9.]+) latency$} $line -> low high]} {
    dict set latency min_clock_tree_path cell_$edge $low
    dict set latency max_clock_tree_path cell_$edge $high
  }
}
if {[llength [dict keys [dict get $latency min_clock_tree_path]]] != 2} {
  error "handoff_timing: no rise and fall latency of clk in '$text'"
}

set handle [open $view]
set lines [split [read $handle] "\n"]
close $handle
set clk_start "    pin(\"clk\") \{"
set pin_end   "    \}"
set in_clk 0
set type ""
set arc ""
set changed 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {$line eq $clk_start} {
    set in_clk 1
    continue
  }
  if {!$in_clk} {
    continue
  }
  if {$line eq $pin_end} {
    set in_clk 0
    continue
  }
  regexp {timing_type : (\w+);} $line -> type
  regexp {(cell_rise|cell_fall)\(scalar\)} $line -> arc
  if {![dict exists $latency $type $arc] || ![regexp {^(\s*values\(")([0-9.]+)("\);)$} $line -> head written tail]} {
    continue
  }
  set value [dict get $latency $type $arc]
  if {$type eq "min_clock_tree_path" && abs($written - $value) > 0.001} {
    error "handoff_timing: clk $type $arc $written written, $value reported"
  }
  lset lines $index $head$value$tail
  puts "handoff_timing: clk $type $arc $written written, $value set"
  incr changed
}
if {$changed != 4} {
  error "handoff_timing: $changed clock tree path values of clk found in $view, 4 expected"
}
set handle [open $view w]
puts -nonewline $handle [join $lines "\n"]
close $handle

# ------------------------------------------------------------------------------
# Output arcs against the netlist's own paths
# ------------------------------------------------------------------------------

# write_timing_model keeps one arc per output and clock edge. It leaves out
# paths that go on through an open latch (the lockup latch ahead of a
# chain-end latch lends it time, so scan_out changes later), and a reader
# would time hold on the same arc, though a shorter path may reach the
# output (ul_valid through the reset). So each output's latest and earliest
# arrival after its arc's clock edge is measured here on the netlist,
# without derates, at the mode's loads, and two views are written: the view
# itself, whose arcs are raised to the latest path where that is later, for
# max (setup) analysis, and an early view, whose arcs are lowered to the
# earliest path where that is earlier, for min (hold) analysis
# (read_liberty -min, set_min_library). Each table moves by the difference
# at the mode's load.

# a table's value at a load, linear between its points and beyond its ends
proc table_at {index values load} {
  set count [llength $index]
  for {set i 1} {$i < $count - 1 && [lindex $index $i] < $load} {incr i} {}
  set x0 [lindex $index [expr {$i - 1}]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The worst path to a port's rising or falling transition on one side: its
# launching clock and edge, and its arrival.
proc port_path {port transition side} {
  set ends [sta::find_timing_paths -path_delay $side -${transition}_to [get_ports $port] \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "handoff_timing: no $side path to $port ($transition)"
  }
  set end [lindex $ends 0]
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [[$end path] tag] -> clock mark]} {
    error "handoff_timing: no launching clock edge read for $port"
  }
  return [list $clock $mark [$end data_arrival_time]]
}

# The delay of a clock port's driving cell at the edge that launches the
# worst path to a port, which the path's report gives on the clock port's
# line. It is the same for every path of that clock, edge and side.
proc clock_port_drive {port transition side clock} {
  sta::redirect_string_begin
  report_checks -path_delay $side -${transition}_to [get_ports $port] -format full_clock_expanded -fields {} -digits 6
  set text [sta::redirect_string_end]
  set source [get_full_name [lindex [[sta::find_clock $clock] sources] 0]]
  if {![regexp -line "^\\s+(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \[v^\] [string map {\[ \\\[ \] \\\]} $source] \\(in\\)$" $text -> drive]} {
    error "handoff_timing: no line of the clock port $source in the report to $port:\n$text"
  }
  return [expr {$drive * 1e-9}]
}

# a table's values line with every value moved by a shift
proc shifted {line numbers shift} {
  regexp {^(\s*values\(")} $line -> head
  return "$head[join [lmap value $numbers {format %.5f [expr {$value + $shift}]}] ,]\");"
}

# loads of the mode's constraints
set loads [dict create]
set handle [open $stripped]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
    dict set loads $port $load
  }
}
close $handle

# arcs of the view's outputs: pin, clock, edge and delay tables
set arcs {}
set pin ""
set output 0
for {set index 0} {$index < [llength $lines]} {incr index} {
  set line [lindex $lines $index]
  if {[regexp {^    (pin|bus)\("([^"]+)"\) \{$} $line -> kind pin]} {
    set output 0
    continue
  }
  if {[regexp {^\s+direction : (\w+);} $line -> direction]} {
    set output [expr {$direction eq "output"}]
    set capacitance ""
    continue
  }
  if {[regexp {^\s+capacitance : ([0-9.]+);} $line -> capacitance]} {
    continue
  }
  if {!$output || ![regexp {^(\s+)timing\(\) \{$} $line -> indent]} {
    continue
  }
  if {$capacitance eq ""} {
    error "handoff_timing: no capacitance of $pin ahead of its arcs in $view"
  }
  set arc [dict create pin $pin type "" capacitance $capacitance]
  for {incr index} {[lindex $lines $index] ne "$indent\}"} {incr index} {
    set body [lindex $lines $index]
    regexp {related_pin : "(\w+)";} $body -> clock
    if {[regexp {timing_type : (\w+);} $body -> type]} {
      dict set arc type $type
    }
    if {[regexp {^\s+(cell_rise|cell_fall)\(} $body -> table]} {
      set index_line [lindex $lines [expr {$index + 1}]]
      set values_line [lindex $lines [expr {$index + 2}]]
      if {![regexp {index_1\("([^"]+)"\);} $index_line -> points] || ![regexp {values\("([^"]+)"\);} $values_line -> numbers]} {
        error "handoff_timing: unread $table table of $pin in $view"
      }
      dict set arc $table [list [expr {$index + 2}] [split [string map {" " ""} $points] ,] [split $numbers ,]]
    }
  }
  dict set arc clock $clock
  if {[dict get $arc type] in {rising_edge falling_edge}} {
    lappend arcs $arc
  }
}
if {![llength $arcs]} {
  error "handoff_timing: no clock arcs of outputs found in $view"
}

# One arc per output and clock is expected; a second would need the edge of
# each path to choose between them.
set seen [dict create]
foreach arc $arcs {
  set key [list [dict get $arc pin] [dict get $arc clock]]
  if {[dict exists $seen $key]} {
    error "handoff_timing: two arcs of [dict get $arc pin] from [dict get $arc clock] in $view"
  }
  dict set seen $key 1
}

# The ports' driving cells come back for the measurement: from an ideal
# transition at a clock port, the wire to its first buffer is slower than
# behind a driving cell (tck: 36 ps at the slow corner), and sign-off times
# the port behind its driving cell. Arrivals count from the clock's arrival
# at its port, which holds the driving cell's own delay.
set handle [open $out_dir/${design}_$mode.sdc]
set drivers 0
foreach line [split [read $handle] "\n"] {
  if {[string match "set_driving_cell *" $line]} {
    eval $line
    incr drivers
  }
}
close $handle
if {$drivers != $dropped} {
  error "handoff_timing: $drivers driving cells read back, $dropped dropped"
}
# write_timing_model leaves the output ports without their loads, so the
# constraints' loads are set again, and the parasitics read once more after
# them.
dict for {port load} $loads {
  set_load -pin_load $load [get_ports $port]
}
read_spef $spef

# The worst path of each arc, transition and side first; then each arrival
# counts from its arc's clock edge at the clock's port, the driving cell's
# delay at that edge included, in the launching cycle.
set found {}
set drives [dict create]
foreach arc $arcs {
  set pin   [dict get $arc pin]
  set clock [dict get $arc clock]
  set edge  [expr {[dict get $arc type] eq "rising_edge" ? "rise" : "fall"}]
  if {![dict exists $loads $pin]} {
    error "handoff_timing: no load of $pin in the $mode constraints"
  }
  # the mode's budgets at the port give way to one zero delay on the arc's
  # clock edge, so that the worst path is the latest or the earliest
  foreach other [all_clocks] {
    unset_output_delay -clock $other [get_ports $pin]
    unset_output_delay -clock $other -clock_fall [get_ports $pin]
  }
  set_output_delay 0 -clock [get_clocks $clock] {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] [get_ports $pin]
  foreach transition {rise fall} {
    foreach side {max min} {
      lassign [port_path $pin $transition $side] launch_clock mark arrival
      if {$launch_clock ne $clock} {
        error "handoff_timing: $pin $side $transition launched by $launch_clock, its arc by $clock"
      }
      set launch_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      if {![dict exists $drives [list $clock $launch_edge $side]]} {
        dict set drives [list $clock $launch_edge $side] [clock_port_drive $pin $transition $side $clock]
      }
      lappend found [list $arc $edge $transition $side $launch_edge $arrival]
    }
  }
}
set measured [dict create]
foreach entry $found {
  lassign $entry arc edge transition side launch_edge arrival
  set clock [dict get $arc clock]
  if {![dict exists $drives [list $clock $edge $side]]} {
    error "handoff_timing: no path launched at the $edge edge of $clock on the $side side, for its port's driving cell"
  }
  set object [sta::find_clock $clock]
  set period [$object period]
  set launch [$object time $launch_edge]
  set reference [expr {floor($launch / $period) * $period + [$object time $edge] + [dict get $drives [list $clock $edge $side]]}]
  set value [expr {($arrival - $reference) * 1e9}]
  if {$value < 0} {
    error "handoff_timing: [dict get $arc pin] $side $transition arrives [format %.3f $value] ns before the $edge edge of $clock"
  }
  dict set measured [list [dict get $arc pin] $transition $side] $value
}

set late_lines $lines
set early_lines $lines
set raised 0
set lowered 0
set most_raised 0
set most_lowered 0
# A reader indexes an output's tables by the pin's own capacitance in the
# view and the load that its constraints add, so each table is read and
# moved there.
foreach arc $arcs {
  set pin  [dict get $arc pin]
  set load [expr {[dict get $arc capacitance] + [dict get $loads $pin]}]
  foreach table {cell_rise cell_fall} transition {rise fall} {
    if {![dict exists $arc $table]} {
      error "handoff_timing: no $table table of $pin in $view"
    }
    lassign [dict get $arc $table] values_index points numbers
    set written  [table_at $points $numbers $load]
    set latest   [dict get $measured [list $pin $transition max]]
    set earliest [dict get $measured [list $pin $transition min]]
    set line [lindex $lines $values_index]
    if {$latest > $written + 0.0005} {
      lset late_lines $values_index [shifted $line $numbers [expr {$latest - $written}]]
      set most_raised [expr {max($most_raised, $latest - $written)}]
      incr raised
    }
    if {$earliest < $written - 0.0005} {
      lset early_lines $values_index [shifted $line $numbers [expr {$earliest - $written}]]
      set most_lowered [expr {max($most_lowered, $written - $earliest)}]
      incr lowered
    }
  }
}

# the early view is a library of its own name, with the same cell
set early_view [file rootname $view]_early.lib
set library_line [lsearch -regexp $early_lines {^library \((\S+)\) \{$}]
if {$library_line < 0} {
  error "handoff_timing: no library line in $view"
}
regexp {^library \((\S+)\) \{$} [lindex $early_lines $library_line] -> library
lset early_lines $library_line "library (${library}_early) \{"

foreach {path text} [list $view $late_lines $early_view $early_lines] {
  set handle [open $path w]
  puts -nonewline $handle [join $text "\n"]
  close $handle
}
puts [format "handoff_timing: %d of %d output tables raised to the latest path (up to %.3f ns) in %s; %d lowered to the earliest (up to %.3f ns) in %s" \
  $raised [expr {2 * [llength $arcs]}] $most_raised [file tail $view] $lowered $most_lowered [file tail $early_view]]
