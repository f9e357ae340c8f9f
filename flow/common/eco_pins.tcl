# ==============================================================================
# eco_pins.tcl    Buffers and diodes beside listed pins of a routed level, and
#                 diodes beside gates near the antenna rule
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_COMMON)/eco_lists.tcl
set block [ord::get_db_block]
remove_fillers

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

# Cells placed before the edit are locked while the new buffers are
# legalized: a cell that the placer moves keeps its old wires, which the
# router then finds broken (lane-19's first trial, checkConnectivity).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

set touched {}
set added {}
# the first field is a pin, or a list of pins that one buffer drives
foreach line [eco_list_lines $::env(ECO_PIN_BUFFERS) 4 eco_pins] {
  lassign $line name cell x y
  set inst [eco_buffer_at $name $cell $x $y pin_buffer eco_pins]
  lappend touched [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
  lappend added [list $inst $name $x $y]
  puts "eco_pins: $cell [$inst getName] ahead of $name"
}

# antenna diodes beside listed pins (ECO_PIN_DIODES), after the buffers
if {[info exists ::env(ECO_PIN_DIODES)] && $::env(ECO_PIN_DIODES) ne ""} {
  foreach diode [eco_pin_diodes $::env(ECO_PIN_DIODES) pin_diode eco_pins] {
    lappend touched [[$diode findITerm A] getNet]
  }
}

# A diode beside each gate within ECO_ANTENNA_MARGIN percent of the
# antenna rule, whose net is routed again with the others.
set margin ""
if {[info exists ::env(ECO_ANTENNA_MARGIN)] && $::env(ECO_ANTENNA_MARGIN) ne ""} {
  set margin $::env(ECO_ANTENNA_MARGIN)
  set margin_pins [eco_antenna_margin_pins $margin $::env(REPORTS_DIR)/eco_pins_antenna_ratios_0.log eco_pins]
  foreach diode [eco_diodes_beside $margin_pins margin_diode_0 eco_pins] {
    lappend touched [[$diode findITerm A] getNet]
  }
}

detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set dbu [$block getDefUnits]
foreach entry $added {
  lassign $entry inst name x y
  lassign [$inst getLocation] ix iy
  puts [format "eco_pins: %s placed at (%.1f, %.1f), %.1f um from (%.1f, %.1f) asked for %s" [$inst getName] \
    [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}] \
    [expr {abs(double($ix) / $dbu - $x) + abs(double($iy) / $dbu - $y)}] $x $y $name]
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Only the buffers' two nets and the diodes' nets lose their wires. The incremental route of
# lane-18's trial passed pin access, unlike the full repairs of lane-14
# and lane-16 (DRT-1231).
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -allow_congestion
detailed_route -output_drc $::env(REPORTS_DIR)/eco_pins_drc.rpt -verbose 1
if {[detailed_route_num_drvs] > 0} {
  error "eco_pins: [detailed_route_num_drvs] routing violations left"
}

# ------------------------------------------------------------------------------
# Antenna margin
# ------------------------------------------------------------------------------

# A net routed again takes a new path, which may bring another gate near or
# over the rule: on lane-21, seven of the nine nets routed again with a
# diode came out clear, and two rose to 405 and 328 in the strict check (404
# and 328 here). So up to two more rounds give each gate still within the
# margin a diode and route its net again. Diodes beside the nine gates whose
# nets kept their wires left every ratio where it was, and repair_antennas
# with a margin found nothing on the global routes.
if {$margin ne ""} {
  for {set round 1} {$round <= 3} {incr round} {
    set margin_pins [eco_antenna_margin_pins $margin $::env(REPORTS_DIR)/eco_pins_antenna_ratios_$round.log eco_pins]
    if {![llength $margin_pins] || $round == 3} {
      break
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    set nets {}
    foreach diode [eco_diodes_beside $margin_pins margin_diode_$round eco_pins] {
      lappend nets [[$diode findITerm A] getNet]
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -allow_congestion
    detailed_route -output_drc $::env(REPORTS_DIR)/eco_pins_drc_$round.rpt -verbose 1
    if {[detailed_route_num_drvs] > 0} {
      error "eco_pins: [detailed_route_num_drvs] routing violations left after antenna round $round"
    }
  }
  puts "eco_pins: [llength $margin_pins] gate pins within $margin% of an antenna limit at the end"
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_pins_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
