# ==============================================================================
# eco.tcl    Timing and electrical repair of a routed level
# ==============================================================================

# The routed level misses slew, capacitance, setup and hold that the
# placement estimates hid. The repair runs on global-route parasitics, and
# only the nets that it touches are routed again. A level's own edits of the
# routed database (ECO_EDIT_TCL) follow the repair, and their nets are routed
# again with the rest.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON)/eco_lists.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Cells and their nets before any edit
# ------------------------------------------------------------------------------

proc cell_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getId]}]
  }
  list [[$inst getMaster] getName] {*}[$inst getLocation] $nets
}

# Placed cells are locked while new ones are legalized, and placed again
# after it; a cell that an edit removed is skipped.
proc eco_lock_placed {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend names [$inst getName]
    }
  }
  return $names
}
proc eco_unlock {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

remove_fillers

# ------------------------------------------------------------------------------
# Antenna diodes on the routed level
# ------------------------------------------------------------------------------

# Rounds of diodes come ahead of the edits. On the top, a detailed route
# after a round of diodes on the ECO's own routes stalled in its third
# iteration (top-08 at 7 to 14 threads, top-09 at 4): one worker on one core
# for over 40 minutes, its memory growing. The same round on top-09's
# routed database, before any edit, routed in 10 minutes at 4 threads.
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
set round 0
while {$round < $rounds && [check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_drc.rpt -verbose 1
  incr round
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# ECO_REPAIR = 0 leaves out the repair: only the level's own edits are made
set repair [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR)}]

# The layer range of clock nets is not kept in the database: without it a
# full global route here took the top's clock off Metal4 and above (run
# top-05). ECO_CLOCK_LAYERS gives the range that the level's routing hook set.
if {[info exists ::env(ECO_CLOCK_LAYERS)] && $::env(ECO_CLOCK_LAYERS) ne ""} {
  set_routing_layers -clock $::env(ECO_CLOCK_LAYERS)
}

if {$repair} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

if {$repair} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
  repair_timing -hold -hold_margin 0.05
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
}

# the level's own edits of the routed database (ECO_EDIT_TCL), after the
# repair, which would otherwise buffer a clock net that an edit lengthens
# Cells placed before the edits are locked while the new ones are legalized:
# a neighbour that the placer moves loses its wires, and its rerouted net
# can break the antenna rule (top-13's trial: net11760, ratio 268.6, at a
# buffer shifted for a diode).
if {[info exists ::env(ECO_EDIT_TCL)] && $::env(ECO_EDIT_TCL) ne ""} {
  set locked [eco_lock_placed]
  source $::env(ECO_EDIT_TCL)
  detailed_placement
  eco_unlock $locked
}

# ------------------------------------------------------------------------------
# Nets of new, resized, moved or rewired cells lose their wires
# ------------------------------------------------------------------------------

set ::touched [dict create]
proc touch {id} {
  if {$id eq ""} {
    return
  }
  set net [odb::dbNet_getValidNet [ord::get_db_block] $id]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set ::touched $id $net
  }
}
dict for {name state} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net [lindex $state 3] {
      touch $net
    }
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  # a cell of the same master in the same place touches only the nets of
  # the pins that changed, so that a macro keeps its other wires
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq [lrange $now 0 2]} {
    foreach old [lindex [dict get $before $name] 3] new [lindex $now 3] {
      if {$old ne $new} {
        touch $old
        touch $new
      }
    }
    continue
  }
  foreach net [lindex $now 3] {
    touch $net
  }
  if {[dict exists $before $name]} {
    foreach net [lindex [dict get $before $name] 3] {
      touch $net
    }
  }
}
# nets that an edit left without wires are routed with the rest
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    dict set ::touched [$net getId] $net
  }
}
set rerouted 0
dict for {name net} $::touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $::touched] nets touched, $rerouted wires removed"
# without the repair's incremental route, the edited nets get guides here
if {[dict size $::touched] > 0 && !$repair} {
  global_route -allow_congestion
}

# ------------------------------------------------------------------------------
# Route and fill
# ------------------------------------------------------------------------------

orfs_write_db $::env(ECO_RESULTS)/6_0_eco_edited.odb
if {[dict size $::touched] > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}

# ------------------------------------------------------------------------------
# Antenna diodes on the ECO's own routes
# ------------------------------------------------------------------------------

# The route above can leave a net over the antenna rule, each time on
# another net: top-19 at u_uplink/place11755/A (ratio 579.3), top-20 at
# u_frame_buf/read_data[40]$_DFF_P_/SCE (372.4). A diode goes beside each
# pin that the check reports, the other cells stay locked while it is
# legalized, and only the diodes' nets are routed again. repair_antennas is
# not used here: the detailed route after its round on the ECO's routes
# stalled (top-08, top-09).

# the {net pin} pairs over the rule in a check_antennas report
proc eco_antenna_pins {path} {
  set file [open $path]
  set net ""
  set pin ""
  set pairs {}
  foreach line [split [read $file] \n] {
    if {[regexp {^Net: (\S+)$} $line -> net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+) \(\S+\)$} $line -> pin]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        close $file
        error "eco: violation without a net and pin in $path: $line"
      }
      if {[list $net $pin] ni $pairs} {
        lappend pairs [list $net $pin]
      }
    }
  }
  close $file
  return $pairs
}

# the net's pin of a name in the report, which escapes brackets
proc eco_antenna_iterm {net name} {
  foreach iterm [$net getITerms] {
    set full "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {$full eq $name || [string map {\\ ""} $full] eq [string map {\\ ""} $name]} {
      return $iterm
    }
  }
  error "eco: no pin $name on net [$net getName]"
}

set antenna_rounds [expr {[info exists ::env(ECO_ROUTE_ANTENNA_ROUNDS)] ? $::env(ECO_ROUTE_ANTENNA_ROUNDS) : 0}]
set antenna_round 0
while {[dict size $::touched] > 0 && $antenna_round < $antenna_rounds} {
  set pairs [eco_antenna_pins $::env(REPORTS_DIR)/eco_antennas.log]
  if {[llength $pairs] == 0} {
    break
  }
  set locked [eco_lock_placed]
  set nets [dict create]
  set index 0
  foreach pair $pairs {
    lassign $pair net_name pin_name
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      error "eco: no net $net_name of the antenna report"
    }
    set iterm [eco_antenna_iterm $net $pin_name]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [[$iterm getInst] getLocation] x y
    }
    eco_diode_at $net $x $y eco_route_diode_${antenna_round}_$index
    dict set nets [$net getId] $net
    incr index
  }
  detailed_placement
  check_placement -verbose
  eco_unlock $locked
  dict for {id net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: antenna round $antenna_round, [llength $pairs] pins on [dict size $nets] nets"
  global_route -allow_congestion
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_antenna_route_drc.rpt -verbose 1
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  incr antenna_round
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
