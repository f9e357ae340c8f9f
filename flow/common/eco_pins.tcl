# ==============================================================================
# eco_pins.tcl    Buffers and diodes beside listed pins of a routed level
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
check_antennas -report_file $::env(REPORTS_DIR)/eco_pins_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
