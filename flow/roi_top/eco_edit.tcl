# =============================================================================
# eco_edit.tcl    The top's own edits of its routed database
# =============================================================================

# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL), which for the top makes no
# repair (ECO_REPAIR = 0): net names that a netlist can hold, and the south
# fingers cleared of the other rail's vias. Neither touches a signal's wires.
# A repair that routed the top again in full took its clock off Metal4 and
# above, and lost 1.9 ns of setup and 1.6 ns of hold (run top-05).

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
source $::env(FLOW_COMMON)/net_names.tcl
source $::env(FLOW_COMMON)/eco_lists.tcl
source $::env(TOP_FLOW)/tap_clearance.tcl

# OpenRCX stops with signal 11 in Track::buildDgContext at 47% of the wires
# on some routed tops, and no more once the wire of one net is gone (on
# top-06 lane 2's scan_in[0] or tbl_data[33], on top-08 lane_data[147]).
# The nets that rcx_search.py lists in TOP_ECO_REROUTE lose their wires here
# and are routed again.
set block [ord::get_db_block]
set file [open $::env(TOP_ECO_REROUTE)]
foreach name [split [string trim [read $file]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "eco_edit: no routed net $name to route again"
  }
  odb::dbWire_destroy [$net getWire]
  puts "eco_edit: $name routed again"
}
close $file

# Delay cells ahead of pins. Each file holds lines of a pin and a cell.
# TOP_ECO_HOLD: hold misses that sign-off read on the routed top (run top-06:
# scan paths from the west cluster into the frame builder's store, and lane
# 0's out_ready, up to -0.090 ns at the fast corner).
# TOP_ECO_CLOCK: clock delay cells; their output nets are clock nets, routed
# on the clock layers (ECO_CLOCK_LAYERS). The west cluster's delay cells are
# sized on placement parasitics, and its tap buffer has needed one more
# behind the routed tree: a dlygate4sd3 on top-06 and top-08 (0.447 ns late
# on top-08, whose tree gave the cluster one more cell) and a dlygate4sd1
# from top-10 on.
# A line holds a pin and a cell, and may end in the word 'diode': an antenna
# diode then goes beside the delay cell's input. A delay cell at a far pin
# takes the whole old wire on its small input gate (top-12: ratio 279.8 on
# u_frame_buf/net12415 at a dlygate4sd1_1 ahead of the frame buffer's
# A_ADDR[1], limit 200).
proc read_pin_cells {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    return {}
  }
  set lines {}
  foreach line [eco_list_lines $::env($variable) {2 3} eco_edit] {
    if {[llength $line] == 2} {
      lappend line ""
    }
    if {[lindex $line 2] ni {"" diode}} {
      error "eco_edit: unread line in $::env($variable): $line"
    }
    lappend lines $line
  }
  return $lines
}

proc delay_ahead {name cell prefix index type diode} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    error "eco_edit: no pin $name to delay"
  }
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [$::block getDefUnits]
  # the resizer appends a number to the names it is given
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net]]
  if {[[$inst getMaster] getName] ne $cell || [[$iterm getNet] getName] ne [[[$inst findITerm X] getNet] getName]} {
    error "eco_edit: no $cell inserted ahead of $name"
  }
  [$iterm getNet] setSigType $type
  puts "eco_edit: $cell [$inst getName] ahead of $name"
  if {$diode eq "diode"} {
    eco_diode_at [[$inst findITerm A] getNet] $x $y ${prefix}_diode_$index
  }
}

set index 0
foreach line [read_pin_cells TOP_ECO_HOLD] {
  delay_ahead {*}[lrange $line 0 1] eco_hold $index SIGNAL [lindex $line 2]
  incr index
}
set index 0
foreach line [read_pin_cells TOP_ECO_CLOCK] {
  delay_ahead {*}[lrange $line 0 1] eco_clock_delay $index CLOCK [lindex $line 2]
  incr index
}

# Buffers at given places (TOP_ECO_BUFFERS): lines of a pin or a list of
# pins that one buffer drives, the cell, x and y in um, and the net type of
# the buffer's output (SIGNAL or CLOCK). A buffer near a far driver shortens
# the wire that the driver sees; one beside a small gate takes a long wire
# in its place.
set index 0
if {[info exists ::env(TOP_ECO_BUFFERS)] && $::env(TOP_ECO_BUFFERS) ne ""} {
  foreach line [eco_list_lines $::env(TOP_ECO_BUFFERS) 5 eco_edit] {
    lassign $line names cell x y type
    set inst [eco_buffer_at $names $cell $x $y eco_buffer_$index eco_edit]
    [[$inst findITerm X] getNet] setSigType $type
    puts "eco_edit: $cell [$inst getName] at ($x, $y) ahead of $names"
    incr index
  }
}

# Antenna diodes beside given pins (TOP_ECO_DIODES), on the pins' nets
if {[info exists ::env(TOP_ECO_DIODES)] && $::env(TOP_ECO_DIODES) ne ""} {
  eco_pin_diodes $::env(TOP_ECO_DIODES) eco_diode eco_edit
}

# A buffer beside every address pin of the frame buffer's SRAMs. Their
# address nets run to both halves on Metal3 and reach their drivers through
# higher metal, and the strict antenna check found a new one over the limit
# after nearly every round that listed the last: top-12 to top-22 (205.6 on
# the first half's B_ADDR[5] in top-22, a net that no round had touched;
# the ECO's detailed route reroutes neighbours while it mends). A diode
# beside each pin (top-23) did not serve: the router joined it to the net
# through a higher metal, and the second half's A_BIST_ADDR[6] read 256.1.
# With a buffer at the pin, the SRAM's gate sees only the short wire from
# the buffer, and the long wire ends on the buffer's input, whose antenna
# values check_antennas reads, so that the rounds after the route (eco.tcl)
# mend it. The address had 5 ns of setup to spare at the SRAMs. The
# buffers go in by delay_ahead, the helper of the delay cells above.
set pins {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL" || ![regexp {^[AB]_(BIST_)?ADDR\[\d+\]$} $port]} {
      continue
    }
    if {![lindex [$iterm getAvgXY] 0]} {
      error "eco_edit: address pin [$inst getName]/$port has no shape"
    }
    lappend pins "[string map {\\ ""} [$inst getName]]/$port"
  }
}
if {[llength $pins] != 72} {
  error "eco_edit: [llength $pins] address pins of the frame buffer's SRAMs found, not 72"
}
set index 0
foreach name $pins {
  delay_ahead $name sg13g2_buf_2 eco_addr_buffer $index SIGNAL ""
  incr index
}

# A buffer beside every other signal input of the frame buffer's SRAMs whose
# net spans more than 100 um (sram_span; half the perimeter of its pins'
# box). The kit's abstract of an SRAM gives each input pin the gate area of
# all its gates, and the gate that a lower metal joins first inside the
# macro is smaller, so check_antennas reads such a pin below the kit's deck:
# the first half's A_DIN[7] on top-27 read 181.4 there and 202.1 in the
# strict check (316.8 um from its driver), bank 1's A_ADDR[6] on lane-21
# 144.7 and 200.5. A_DIN's gate area is 0.2 um2, so 100 um of Metal3 at
# 0.2 um gives about 100 in check_antennas and, read 1.4 times higher,
# under 150 in the GDS. A buf_4 (input gate 0.31 um2) takes the long wire,
# and the rounds after the route (eco.tcl) judge its input correctly. Clock
# pins are left to the tree. Every path into these pins had 3.0 ns or more
# of setup slack at the slow corner on top-27 (flat timing of sign-off's
# netlists and extraction); a buffer adds about 0.2 ns.
set sram_span 100.0
set span_limit [expr {$sram_span * [$block getDefUnits]}]
set far {}
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set port [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
        || [regexp {^[AB]_(BIST_)?ADDR\[\d+\]$} $port]} {
      continue
    }
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if {!$found} {
        error "eco_edit: pin [[$other getInst] getName]/[[$other getMTerm] getName] has no shape"
      }
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $span_limit} {
      lappend far "[string map {\\ ""} [$inst getName]]/$port"
    }
  }
}
set index 0
foreach name $far {
  delay_ahead $name sg13g2_buf_4 eco_sram_buffer $index SIGNAL ""
  incr index
}
puts "eco_edit: [llength $far] SRAM inputs spanning over $sram_span um buffered"
