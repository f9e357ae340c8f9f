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
# An SRAM's input gate lies inside the macro, whose abstract has no antenna
# values, so a long wire into its pin on a lower metal, joined to its driver
# only through a higher one, passes check_antennas and breaks the rule in
# the GDS (tests/cases/strict_antenna.py).
proc eco_pin_diodes {path prefix what} {
  set diodes {}
  foreach line [eco_list_lines $path 1 $what] {
    set pin [eco_pins_of $line $what]
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    if {!$found || $net eq "NULL"} {
      error "$what: pin $line has no shape or no net"
    }
    lappend diodes [eco_diode_at $net $x $y ${prefix}_[llength $diodes]]
  }
  return $diodes
}
