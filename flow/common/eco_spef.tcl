# ==============================================================================
# eco_spef.tcl    Repair of a routed lane on extracted parasitics
# ==============================================================================

# The first repair ran on global-route parasitics, which read the lane faster
# than extraction does. This round times the lane on the sign-off extraction of
# each corner, and only nets that it changes get estimated parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
set_thread_count $::env(NUM_CORES)

set corners       {slow fast typ}
set eco_source    $::env(ECO_SOURCE)
set eco_results   $::env(ECO_RESULTS)
set eco_reports   $::env(REPORTS_DIR)
set eco_objects   $::env(OBJECTS_DIR)
set eco_start     [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "edit"}]

# ------------------------------------------------------------------------------
# Libraries, database and constraints
# ------------------------------------------------------------------------------

# The typical corner is loaded too, since clock-pin slew is judged there.
set ::env(CORNERS) $corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl

switch $eco_start {
  edit  { read_db $eco_source/6_final.odb }
  route { read_db $eco_objects/eco_placed.odb }
  fill  { read_db $eco_objects/eco_routed.odb }
  default { error "eco_spef.tcl: unknown ECO_START $eco_start" }
}
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Sign-off's extraction of the source database, one file a corner
set extraction {slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef typ typ_1p20V_25C.spef}
proc read_extraction {} {
  dict for {corner file} $::extraction {
    read_spef -corner $corner [file join $::env(ECO_SPEF_DIR) $file]
  }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Register latency as sign-off takes it: midway between early and late, at
# every flop clock pin but those of macros and clock gates.
proc sink_latencies {corner} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin times} $pins {
      if {[dict exists $times $corner]} { lappend found [expr {[dict get $times $corner] * 1e9}] }
    }
  }
  return $found
}

proc report_state {label} {
  set file [open [file join $::eco_reports eco_spef_$label.rpt] w]
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold  [sta::worst_slack_scene $scene min]
    set tns   [sta::total_negative_slack_scene_cmd $scene max]
    set latencies [sink_latencies $corner]
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$latencies]] / [llength $latencies]}]
    set line [format "%-6s %-5s setup %8.3f  tns %9.2f  hold %7.3f  latency %.3f (%.3f to %.3f)  skew %.3f" \
      $label $corner [expr {$setup * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] $mean $low $high [expr {$high - $low}]]
    puts $line
    puts $file $line
  }
  close $file
  foreach corner $::corners {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -scenes $corner \
      > [file join $::eco_reports eco_spef_${label}_$corner.rpt]
  }
}

# ------------------------------------------------------------------------------
# Bands of the floorplan
# ------------------------------------------------------------------------------

# Cells sit in three bands. The bank pairs between them hold no cells, so a net
# from one band to the next runs through the channel west or east of a pair.
source $::env(LANE_PLAN)
set dbu [$block getDbUnitsPerMicron]
set bands [list $lane_plan(output) $lane_plan(readout) $lane_plan(ingest)]
set bank_ux 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set bank_ux [expr {max($bank_ux, [[$inst getBBox] xMax])}] }
}
set west_mouth_x [expr {$lane_plan(macro_x) - $lane_plan(halo_side) - 20.0}]
set east_mouth_x [expr {([lindex $lane_plan(core) 2] + double($bank_ux) / $dbu) / 2}]

proc band_of {y} {
  set best 0
  set distance 1e9
  set index 0
  foreach band $::bands {
    lassign $band low high
    set away [expr {$y < $low ? $low - $y : ($y > $high ? $y - $high : 0)}]
    if {$away < $distance} { set distance $away; set best $index }
    incr index
  }
  return $best
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

# Edge of band toward the neighbouring band, a row inside it.
proc mouth_y {band toward} {
  lassign [lindex $::bands $band] low high
  expr {$toward > $band ? $high - 3.0 : $low + 3.0}
}

# Side of the pair that the net's present route takes.
proc mouth_x {net} {
  set low 1e12
  foreach guide [$net getGuides] { set low [expr {min($low, [[$guide getBox] xMin])}] }
  expr {$low == 1e12 || $low / $::dbu < $::lane_plan(macro_x) ? $::west_mouth_x : $::east_mouth_x}
}

# A setting from the environment, or its default
proc margin {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Driver, its band, and the loads in another band, of a net that crosses a pair.
proc crossing {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq "" || [llength [$net getBTerms]]} { return {} }
  lassign [pin_xy $driver] dx dy
  set home [band_of $dy]
  set far {}
  foreach load $loads {
    lassign [pin_xy $load] lx ly
    if {[band_of $ly] != $home} { lappend far $load }
  }
  if {![llength $far]} { return {} }
  return [list $driver $home $far]
}

proc sta_pins {iterms} {
  lmap iterm $iterms { get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
}

proc centre {iterms} {
  set sx 0.0; set sy 0.0
  foreach iterm $iterms { lassign [pin_xy $iterm] x y; set sx [expr {$sx + $x}]; set sy [expr {$sy + $y}] }
  list [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
}

# Inserts a buffer at (x, y) um for the given loads; returns the database cell.
set eco_count 0
proc eco_buffer {cell net loads x y prefix} {
  set name ${prefix}_$::eco_count
  incr ::eco_count
  set inst [insert_buffer -buffer_cell $cell -net [get_nets [string map {\\ {}} [$net getName]]] \
    -load_pins [sta_pins $loads] -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  return [sta::sta_to_db_inst $inst]
}

# Worst clock arrival step from a net's driver to its loads at the slow corner.
proc wire_delay {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {$driver eq ""} { return 0 }
  set start [arrival [lindex [sta_pins [list $driver]] 0]]
  if {$start eq ""} { return 0 }
  set worst 0
  foreach pin [sta_pins $loads] {
    set end [arrival $pin]
    if {$end ne ""} { set worst [expr {max($worst, $end - $start)}] }
  }
  return [expr {$worst * 1e9}]
}

proc arrival {pin} {
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    if {[lindex $key 1] eq "slow"} { return $time }
  }
  return ""
}

if {$eco_start eq "edit"} {

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# Global routes show which channel each crossing net takes.
remove_fillers
global_route -allow_congestion
estimate_parasitics -placement
read_extraction
report_state before

# Master and place of every cell, and the nets on its pins, to find what the
# ECO changes. Pin swaps keep master and place.
proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation]
}
proc pin_nets {inst} {
  lmap iterm [$inst getITerms] { expr {[$iterm getNet] eq "NULL" ? "" : [[$iterm getNet] getName]} }
}

set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
  dict set before_nets [$inst getName] [pin_nets $inst]
}

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port meets a buffer beside it; edge diodes stay on the
# port net.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] ne "SIGNAL" || [$net getName] eq "clk"} continue
  set logic {}
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^sg13g2_(buf_|dlygate|antennanp|tie)} $master]} continue
    if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} { lappend logic $iterm }
    if {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} { lappend logic $iterm }
  }
  if {![llength $logic]} continue
  set name port_buffer_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
  set pin [$bterm getBBox]
  lassign $lane_plan(core) core_lx core_ly core_ux core_uy
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2.0 / $dbu, $core_lx + 2.0), $core_ux - 4.0)}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2.0 / $dbu, $core_ly + 2.0), $core_uy - 4.0)}]
  if {[$bterm getIoType] eq "INPUT"} {
    eco_buffer sg13g2_buf_2 $net $logic $x $y $name
  } else {
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [string map {\\ {}} [$net getName]]] \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
  }
  puts "eco: port buffer $name"
}

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# A tree net that runs round a bank pair from one driver and costs more than
# 120 ps of wire gets a repeater at the channel mouth that halves the route
# best. The trunk (clk_pin and clk_trunk_*) crosses the channels by design.
set channel_length [expr {[lindex $lane_plan(readout) 0] - [lindex $lane_plan(output) 1]}]
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [regexp {^clk_(pin|trunk_)} [$net getName]]} continue
  if {[llength [crossing $net]] && [wire_delay $net] > 0.12} {
    lappend clock_nets $net
  }
}
foreach net $clock_nets {
  lassign [crossing $net] driver home far
  set away [band_of [lindex [centre $far] 1]]
  set x [mouth_x $net]
  lassign [pin_xy $driver] dx dy
  lassign [centre $far] fx fy
  set near_y [mouth_y $home $away]
  set far_y  [mouth_y $away $home]
  set near_run [expr {abs($dx - $x) + abs($dy - $near_y)}]
  set far_run  [expr {abs($fx - $x) + abs($fy - $far_y)}]
  set y [expr {max($near_run, $channel_length + $far_run) < max($near_run + $channel_length, $far_run) ? $near_y : $far_y}]
  set repeater [eco_buffer sg13g2_buf_16 $net $far $x $y clock_repeater]
  [[$repeater findITerm X] getNet] setSigType CLOCK
  puts "eco: [$repeater getName] on [$net getName] at $x $y for [llength $far] sinks"
}

# ------------------------------------------------------------------------------
# Data across the bank pairs
# ------------------------------------------------------------------------------

# A weak driver (a scan flop or a placer's buf_1) on the 1.2 mm route round a
# pair misses setup by up to 1.9 ns. Each such net gets a buf_8 beside its
# driver and a buf_4 at the far channel mouth, for every band it reaches;
# in a later round, nets that already start at such a buf_8 are left out.
# ECO_CROSSING_SLACK (ns) and ECO_CROSSING_CAP (pF) choose the nets; a round
# that routes afresh moves every crossing net, and in the trial third round
# of lane-15 one with more slack than 0.3 ns lost about 1 ns.
set crossing_slack [margin ECO_CROSSING_SLACK 0.3]
set crossing_cap   [expr {[margin ECO_CROSSING_CAP 0.25] * 1e-12}]
set data_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set found [crossing $net]
  if {![llength $found]} continue
  # a net that an earlier round buffered is left to the repair
  if {[string match "*channel_driver*" [[[lindex $found 0] getInst] getName]]} continue
  set pin [lindex [sta_pins [list [lindex $found 0]]] 0]
  set wire [get_nets -of_objects $pin]
  if {[get_property $pin slack_max] < $crossing_slack || [sta::Net_capacitance $wire [sta::cmd_scene] max] > $crossing_cap} {
    lappend data_nets $net
  }
}
foreach net $data_nets {
  lassign [crossing $net] driver home far
  set groups [dict create]
  foreach load $far { dict lappend groups [band_of [lindex [pin_xy $load] 1]] $load }
  set x [mouth_x $net]
  lassign [pin_xy $driver] dx dy
  dict for {away loads} $groups {
    set y [mouth_y $away $home]
    set first [eco_buffer sg13g2_buf_8 $net $loads $dx $dy channel_driver]
    eco_buffer sg13g2_buf_4 [[$first findITerm X] getNet] $loads $x $y channel_repeater
  }
}
puts "eco: [llength $data_nets] data nets buffered across the pairs"

# ------------------------------------------------------------------------------
# Timing after the edits
# ------------------------------------------------------------------------------

# Nets of new or changed cells are estimated from placement, in place of
# their extraction. Routes from a cell to a channel mouth are monotone, so the
# estimate sees close to the routed length.
proc touched_nets {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [dict get $::before $name] eq [cell_state $inst]} {
      set nets {}
      foreach old [dict get $::before_nets $name] now [pin_nets $inst] {
        if {$old ne $now} { lappend nets $old $now }
      }
    } else {
      set nets [pin_nets $inst]
    }
    foreach net_name $nets {
      set net [$::block findNet $net_name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { dict set found $net_name $net }
    }
  }
  return $found
}

dict for {name net} [touched_nets] {
  est::estimate_parasitic_net [get_nets [string map {\\ {}} $name]]
}
sta::delays_invalid
report_state edited

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Margins (ECO_SLEW_MARGIN and ECO_CAP_MARGIN in percent, ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN in ns) cover the difference between the estimate of a
# touched net and its extraction. A round that routes the lane afresh
# (ECO_ROUTE_FRESH) moves every net: in the second round of lane-14 the
# estimate read +0.079 ns of setup and extraction -0.152 ns on another path,
# and a trial third round with 0.25 ns and 25% read +0.192 ns and then
# -0.695 ns: margins do not cover nets that a fresh route moves.
repair_design -slew_margin [margin ECO_SLEW_MARGIN 10] -cap_margin [margin ECO_CAP_MARGIN 10]
repair_timing -setup -setup_margin [margin ECO_SETUP_MARGIN 0.05] -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin [margin ECO_HOLD_MARGIN 0.05]
report_state repaired

# ------------------------------------------------------------------------------
# Legal placement of new and changed cells
# ------------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
  if {[dict get $before $name] ne [cell_state $inst]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# Nets of new, resized, moved or rewired cells lose their wires
set touched [touched_nets]
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed"

# On this lane the incremental global route stopped with GRT-0183 (heap
# underflow) on a channel net, and a full one in the same session with
# GRT-0171. Routing therefore starts afresh from the saved database.
write_db $eco_objects/eco_placed.odb
exit
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

# Untouched nets keep their wires, and the detailed router routes the rest
# along the new guides.
# Antennas are repaired on the global routes first, as the flow's own global
# route stage does: on the first round's 523 new channel nets, diode rounds
# after detailed routing alone left 16 of 246 nets.
# The router can stop with DRT-1231 on a pin of an untouched net that new
# cells left without an access point (u_banks/rd_data[192]/SCD in the second
# round of run lane-14). A second detailed_route in the same session did not
# converge there (25,000 violations), so the pins named in this session's log
# (RUN_LOG_NAME_STEM eco_spef_route) are added to objects/eco_free_pins.txt
# and the session stops; the next route session removes the wires around
# them before it routes (the Makefile runs it up to three times). In that
# round of lane-14 each new session stopped on another pin (u_out/_189_/A1),
# and only a fresh route of the whole lane (ECO_ROUTE_FRESH=1) went through.
set free_pins [file join $eco_objects eco_free_pins.txt]
proc route_or_free_pins {} {
  if {![catch {detailed_route -output_drc $::eco_reports/eco_spef_drc.rpt -verbose 1} message]} {
    return
  }
  if {![string match "*DRT-1231*" $message]} {
    error $message
  }
  set file [open [file join $::env(LOG_DIR) eco_spef_route.log]]
  set text [read $file]
  close $file
  set pins [lsort -unique [lmap {-> name} [regexp -all -inline {Pin (\S+) does not have access point} $text] { set name }]]
  if {![llength $pins]} {
    error "eco: DRT-1231 without a pin in the log"
  }
  set file [open $::free_pins a]
  puts $file [join $pins \n]
  close $file
  error "eco: [llength $pins] pins without access point added to $::free_pins: run the route stage again"
}

# Wires of the nets around pins that an earlier session found without access.
# The pin's own net is often a new net with no wire yet (rd_data[192]/SCD in
# the second round of lane-14), so every net with a pin on a cell within
# ECO_FREE_WINDOW um of the pin's cell loses its wire and is routed afresh.
proc free_listed_pins {} {
  if {![file exists $::free_pins]} {
    return
  }
  set block [ord::get_db_block]
  set window [expr {round(([info exists ::env(ECO_FREE_WINDOW)] ? $::env(ECO_FREE_WINDOW) : 10) * [$block getDbUnitsPerMicron])}]
  set file [open $::free_pins]
  set names [lsort -unique [split [string trim [read $file]] \n]]
  close $file
  set boxes {}
  foreach name $names {
    set cut [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no instance for pin $name in $::free_pins"
    }
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
  set count 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach b $boxes {
      lassign $b x0 y0 x1 y1
      if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} { set near 1; break }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr count
      }
    }
  }
  # with nothing to remove the route would stop on the same pins again
  if {$count == 0} {
    error "eco: no net near the pins in $::free_pins has a wire to remove; the pins need room"
  }
  puts "eco: wires of $count nets near [llength $names] pins removed for pin access"
}

# ECO_ROUTE_FRESH=1 removes every signal and clock wire, so the detailed
# router routes the whole block from the new global routes, as the flow's
# own route stage does.
proc remove_all_wires {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  puts "eco: wires of $count nets removed for a fresh route"
}

if {$eco_start eq "route"} {
  if {[info exists ::env(ECO_ROUTE_FRESH)] && $::env(ECO_ROUTE_FRESH)} {
    remove_all_wires
  } else {
    free_listed_pins
  }
  global_route -allow_congestion
  # ECO_ANTENNA_MARGIN (percent) repairs the global routes below the rule:
  # lane-16's detailed route found 19 antenna nets after this repair had
  # cleared every global route, and four kept their misses through three
  # rounds of diodes, which found no room beside their pins.
  set antenna_margin {}
  if {[info exists ::env(ECO_ANTENNA_MARGIN)]} {
    set antenna_margin [list -ratio_margin $::env(ECO_ANTENNA_MARGIN)]
  }
  repair_antennas -iterations [expr {[info exists ::env(MAX_REPAIR_ANTENNAS_ITER_GRT)] ? $::env(MAX_REPAIR_ANTENNAS_ITER_GRT) : 5}] \
    {*}$antenna_margin
  check_placement -verbose
  route_or_free_pins
  write_db $eco_objects/eco_routed.odb
}

# ------------------------------------------------------------------------------
# Antennas and fill
# ------------------------------------------------------------------------------

# Each round reruns the router's first passes, some 25 minutes on this lane.
set rounds [expr {[info exists ::env(ECO_ANTENNA_ROUNDS)] ? $::env(ECO_ANTENNA_ROUNDS) : 3}]
set round 0
while {$round < $rounds && [check_antennas]} {
  repair_antennas
  route_or_free_pins
  incr round
  write_db $eco_objects/eco_antenna_$round.odb
}
check_antennas -report_file $eco_reports/eco_spef_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $eco_results/6_1_fill.odb
orfs_write_sdc $eco_results/6_1_fill.sdc
