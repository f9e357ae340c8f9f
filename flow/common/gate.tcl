# ==============================================================================
# gate.tcl    Constraint, macro and supply gate on a placed level
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(GATE_ODB)

set block [ord::get_db_block]
set failures {}
set gate_channel [open $::env(GATE_REPORT) w]

proc fail {message} {
  upvar failures failures
  upvar gate_channel gate_channel
  lappend failures $message
  puts $gate_channel "FAIL $message"
  puts "gate: FAIL $message"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The committed constraints alone are read, not the flow's written copy, and
# every warning they give (an object that matches nothing, above all) fails
# the gate. check_setup judges the flow's own mode, the first in the list.
set gate_modes $::env(GATE_MODES)
foreach mode $gate_modes {
  set ::env(ROI_SDC_MODE) $mode
  utl::redirectStringBegin
  read_sdc $::env(FLOW_SDC_FILE)
  set sdc_log [utl::redirectStringEnd]
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "sdc ($mode): $line"
    }
  }

  if {$mode eq [lindex $gate_modes 0]} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks
    set setup_log [utl::redirectStringEnd]
    foreach line [split $setup_log "\n"] {
      if {[regexp {Warning|WARNING|unconstrained|no clock|no input delay|loop} $line]} {
        fail "check_setup ($mode): [string trim $line]"
      }
    }
  }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 5 != 0 || $y % 5 != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  if {[$inst getOrient] in {MX R180} && ![[$inst getMaster] getSymmetryX]} {
    fail "macro $name is mirrored but its LEF has no X symmetry"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts $gate_channel "macros: [llength $macros] checked"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
puts $gate_channel "supply pins not connected: $unconnected"
if {$unconnected > 20} {
  fail "$unconnected supply pins in all are not connected"
}

# Cells are not on their rows before legalization, so the grid is checked
# down to the macros' supply pins and the cells by their logical connection.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
    fail "grid of [$net getName]: $message"
  }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
  puts $gate_channel "GATE FAIL ([llength $failures])"
  close $gate_channel
  error "gate: [llength $failures] failures, see $::env(GATE_REPORT)"
}
puts $gate_channel "GATE PASS"
close $gate_channel
puts "gate: PASS"
