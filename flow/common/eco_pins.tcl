# ==============================================================================
# eco_pins.tcl    Buffers beside listed pins of a routed level
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
remove_fillers

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set touched {}
set file [open $::env(ECO_PIN_BUFFERS)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  if {[llength $line] != 4} {
    error "eco_pins: unread line: $line"
  }
  lassign $line name cell x y
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco_pins: no pin $name"
  }
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
    -buffer_name pin_buffer -net_name pin_buffer_net]]
  lappend touched [[$inst findITerm A] getNet] [[$inst findITerm X] getNet]
  puts "eco_pins: $cell [$inst getName] ahead of $name"
}
close $file

detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Only the buffers' two nets lose their wires. The incremental route of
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
