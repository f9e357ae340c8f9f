# ==============================================================================
# clock_tree.tcl    Lane clock trunk and one cluster per band
# ==============================================================================

# The bank pairs split the lane's cells into three bands: output (south),
# readout (between the pairs) and ingest (north). Clock wires on Metal4 and
# Metal5 cannot cross a pair upright, so a tree built over the whole lane
# detours round the pairs at up to four times its placed length. Here a
# trunk runs from the pin buffer through the west channel, with buffers only
# in the bands, and each band's registers hang on a tap of their own
# (clk_regs_BAND). The tree builder makes one tree per tap (CTS_ARGS
# -clk_nets), and post_cts.tcl delays the taps to a common mean.
#   LANE_CLOCK_CELL, LANE_CLOCK_TAP_CELL, LANE_CLOCK_TRUNK_OFFSET

set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(LANE_PLAN)
source $::env(FLOW_COMMON)/clock_stage.tcl
set trunk_master [[ord::get_db] findMaster $::env(LANE_CLOCK_CELL)]
set tap_master [[ord::get_db] findMaster $::env(LANE_CLOCK_TAP_CELL)]
if {$trunk_master eq "NULL" || $tap_master eq "NULL"} {
  error "clock_tree: no cell $::env(LANE_CLOCK_CELL) or $::env(LANE_CLOCK_TAP_CELL)"
}

# a buffer at (x, y) um on net input; returns its output net
proc clock_buffer { name master input x y } {
  set dbu [[ord::get_db_block] getDefUnits]
  set inst [clock_stage $master $name [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] $input {}]
  [$inst findITerm X] getNet
}

# ------------------------------------------------------------------------------
# Sinks by band
# ------------------------------------------------------------------------------

set pin_net [$block findNet clk_pin]
if {$pin_net eq "NULL"} {
  error "clock_tree: no net clk_pin; the pin buffer comes first"
}
set readout_y0 [lindex $lane_plan(readout) 0]
set readout_y1 [lindex $lane_plan(readout) 1]
set ingest_y0 [lindex $lane_plan(ingest) 0]
set bands [dict create output {} readout {} ingest {}]
foreach iterm [$pin_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set box [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set band [expr {$y < $readout_y0 ? "output" : ($y < $ingest_y0 ? "readout" : "ingest")}]
  dict lappend bands $band $iterm
}
foreach iterm [$pin_net getITerms] {
  if {![$iterm isOutputSignal]} {
    $iterm disconnect
  }
}

# ------------------------------------------------------------------------------
# Trunk through the west channel
# ------------------------------------------------------------------------------

# Buffers stand at the channel's band ends only: the channel beside each
# pair is a placement blockage.
set trunk_x [expr {$lane_plan(macro_x) - $::env(LANE_CLOCK_TRUNK_OFFSET)}]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set trunk_readout [clock_buffer clk_trunk_1 $trunk_master $pin_net $trunk_x [expr {$readout_y0 + 2 * $row}]]
set trunk_upper [clock_buffer clk_trunk_2 $trunk_master $trunk_readout $trunk_x [expr {$readout_y1 - 3 * $row}]]
set trunk_ingest [clock_buffer clk_trunk_3 $trunk_master $trunk_upper $trunk_x [expr {$ingest_y0 + 2 * $row}]]
set sources [dict create output $pin_net readout $trunk_readout ingest $trunk_ingest]

# ------------------------------------------------------------------------------
# A tap at each band's centre of sinks
# ------------------------------------------------------------------------------

set record [open $::env(OBJECTS_DIR)/lane_clock_clusters.tcl w]
puts $record "# written by clock_tree.tcl: the tap buffer of each band's cluster"
dict for {band sinks} $bands {
  if {[llength $sinks] == 0} {
    error "clock_tree: no clock sink in the $band band"
  }
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set cx [expr {$sx / [llength $sinks]}]
  set cy [expr {$sy / [llength $sinks]}]
  # the tree builder leaves alone a net whose driver is one of its own
  # buffers, so the tap is another size than the trunk
  set net [clock_buffer clk_tap_$band $tap_master [dict get $sources $band] $cx $cy]
  $net rename clk_regs_$band
  foreach iterm $sinks {
    $iterm connect $net
  }
  puts $record "dict set lane_clock_taps $band clk_tap_$band"
  puts [format "clock_tree: %s band, %d sinks about (%.0f, %.0f) um" $band [llength $sinks] $cx $cy]
}
close $record
puts [format "clock_tree: trunk at x %.1f um, taps clk_regs_output, _readout and _ingest" $trunk_x]
