# ==============================================================================
# eco.tcl    Timing and electrical repair of a routed level
# ==============================================================================

# The routed level misses slew, capacitance, setup and hold that the
# placement estimates hid. The repair runs on global-route parasitics, and
# only the nets that it touches are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
global_route -allow_congestion
estimate_parasitics -global_routing

# ------------------------------------------------------------------------------
# Cells before repair
# ------------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -end_incremental

# ------------------------------------------------------------------------------
# Nets of new, resized or moved cells lose their wires
# ------------------------------------------------------------------------------

set touched [dict create]
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

# ------------------------------------------------------------------------------
# Route, antennas and fill
# ------------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
set round 0
while {[check_antennas] && $round < 3} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
