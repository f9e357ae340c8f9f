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
