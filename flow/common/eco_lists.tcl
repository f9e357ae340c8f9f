# ==============================================================================
# eco_lists.tcl    Lists and edits shared by the ECO stages of both levels
# ==============================================================================

# Sourced by eco_pins.tcl (the lane) and eco_edit.tcl (the top). A list file
# holds one edit a line; blank lines and lines from '#' are comments.

# the lines of a list, each with one of the given numbers of fields
proc eco_list_lines {path counts what} {
  set lines {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[llength $line] ni $counts} {
      close $file
      error "$what: unread line in $path: $line"
    }
    lappend lines $line
  }
  close $file
  return $lines
}

# The pin of each name, found once. A driver's pin stands for every load of
# its net, so that a list names a net by a pin that a rebuild keeps (a
# partition's output) rather than by the repair buffers it drives.
proc eco_pins_of {names what} {
  set pins {}
  foreach name $names {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "$what: no pin $name"
    }
    if {[get_property $pin direction] eq "output"} {
      set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
      if {[llength $loads] == 0} {
        error "$what: pin $name drives no load"
      }
      lappend pins {*}$loads
    } else {
      lappend pins $pin
    }
  }
  return $pins
}

# A buffer at (x, y) in um ahead of a pin or a list of pins that it drives.
# The resizer appends a number to the instance and net names it is given.
proc eco_buffer_at {names cell x y name what} {
  set pins [eco_pins_of $names $what]
  set inst [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]]
  if {[[$inst getMaster] getName] ne $cell} {
    error "$what: no $cell inserted ahead of $names"
  }
  return $inst
}

# an antenna diode at (x, y) in database units, on a net; placed, not yet legal
proc eco_diode_at {net x y name} {
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  puts "eco: diode $name on [$net getName]"
  return $diode
}

# A diode beside each pin of a list, on the pin's net; returns the diodes.
# The kit's abstract of an SRAM gives one gate area for each input pin, that
# of all its gates, and the gate that a lower metal joins first is smaller:
# a long wire into the pin on a lower metal, joined to its driver only
# through a higher one, can pass check_antennas and break the rule in the
# GDS (tests/cases/strict_antenna.py). On lane-21, bank 1's A_ADDR[6] read
# 144.7 in check_antennas and 200.5 in the strict check.
proc eco_pin_diodes {path prefix what} {
  set pins {}
  foreach line [eco_list_lines $path 1 $what] {
    lappend pins {*}[eco_pins_of $line $what]
  }
  return [eco_diodes_beside [lmap pin $pins {sta::sta_to_db_pin $pin}] $prefix $what]
}

# A diode beside each pin (dbITerm) of a list, on the pin's net; returns the
# diodes.
proc eco_diodes_beside {iterms prefix what} {
  set diodes {}
  foreach iterm $iterms {
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found || $net eq "NULL"} {
      error "$what: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape or no net"
    }
    lappend diodes [eco_diode_at $net $x $y ${prefix}_[llength $diodes]]
  }
  return $diodes
}

# The gate pins (dbITerm) whose antenna ratio on some layer lies within
# margin percent of its limit, from check_antennas' full report. Like the
# kit's deck in the strict check, check_antennas counts a diode only on the
# layers that join it, so a gate near the limit there may have a diode on its
# net already. It takes a gate's area from the cell's abstract, which lies
# up to about 0.5% above the area that the deck measures in the GDS: on
# lane-21 two gates read 199.63 and 199.43 in check_antennas and 200.3 and
# 200.4 in the strict check.
proc eco_antenna_margin_pins {margin report what} {
  check_antennas -verbose -report_file $report
  set block [ord::get_db_block]
  set file [open $report]
  set pins [dict create]
  set pin ""
  set ratio ""
  set read 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*(Partial|Cumulative) area ratio:\s+([0-9.]+)\s*$} $line -> kind ratio]} {
      continue
    }
    if {[regexp {^\s*Required ratio:\s+([0-9.]+) \((.*)\)\s*$} $line -> limit rule]} {
      incr read
      if {$ratio eq "" || $pin eq ""} {
        close $file
        error "$what: limit without a ratio or pin in $report: $line"
      }
      if {$limit > 0 && ![string match -nocase "*side*" $rule] && $ratio >= $limit * (1.0 - $margin / 100.0)} {
        dict set pins $pin [list $ratio $limit $rule]
      }
      set ratio ""
    }
  }
  close $file
  if {$read == 0} {
    error "$what: no antenna ratios read from $report"
  }
  set iterms {}
  dict for {name figures} $pins {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      error "$what: no pin $name from $report"
    }
    puts "$what: $name at [lindex $figures 0] of [lindex $figures 1] ([lindex $figures 2])"
    lappend iterms $iterm
  }
  puts "$what: [llength $iterms] gate pins within $margin% of an antenna limit; $read ratios read"
  return $iterms
}
