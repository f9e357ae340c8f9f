# ==============================================================================
# handoff_timing.tcl    Hand-off constraints and timing views
# ==============================================================================

# Runs in sta on the final netlist and extraction, one mode or one corner a
# session. With several corners loaded, a view gets the slow corner's
# clock-to-output, and read_sdc adds to what an earlier mode set.
set step    $::env(HANDOFF_STEP)
set design  $::env(HANDOFF_DESIGN)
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
# Constraints of one mode, as sign-off reads them
# ------------------------------------------------------------------------------
if {$step eq "sdc"} {
  set ::SIGNOFF_MODE $::env(HANDOFF_MODE)
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp -digits 4 $out_dir/${design}_$::env(HANDOFF_MODE).sdc
  exit
}

read_spef $::env(HANDOFF_SPEF)
set corner $::env(HANDOFF_CORNER)
set slews  $work/input_slews_$corner.tcl

# ------------------------------------------------------------------------------
# Input transitions that the mode's driving cells give at this corner
# ------------------------------------------------------------------------------
if {$step eq "slews"} {
  read_sdc $out_dir/${design}_$::env(HANDOFF_MODE).sdc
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
  puts "handoff_timing: [expr {[llength $lines] / 2}] input transitions at $corner"
  exit
}

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------

# The driving cells are left out, because write_timing_model counts their
# delay into every arc. Each input gets the transition that its driving cell
# gave instead (step slews).
set source [open $out_dir/${design}_$::env(HANDOFF_MODE).sdc]
set stripped $work/view_$corner.sdc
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
  error "handoff_timing: no set_driving_cell found in the $::env(HANDOFF_MODE) constraints"
}

read_sdc $stripped
source $slews
write_timing_model $out_dir/${design}_$corner.lib
