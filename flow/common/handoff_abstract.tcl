# ==============================================================================
# handoff_abstract.tcl    Hand-off abstract LEF and netlists
# ==============================================================================

read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
file mkdir $::env(HANDOFF_DIR)

# ------------------------------------------------------------------------------
# Abstract with antenna areas
# ------------------------------------------------------------------------------

# The lane's abstract is the one that the top was built with, so only the
# top writes one here. write_abstract_lef gives no antenna areas, so each
# signal pin gets the gate and diffusion areas of the cells on its net, from
# the cells' own LEF.
proc antenna_areas { lefs } {
  set areas [dict create]
  foreach lef $lefs {
    set handle [open $lef]
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set pin ""
      } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        dict set areas $macro/$pin {gate 0 diff 0}
      } elseif {$pin ne "" && [regexp {^\s*ANTENNA(GATE|DIFF)AREA\s+([0-9.]+)} $line -> kind area]} {
        set key [string tolower $kind]
        dict set areas $macro/$pin $key [expr {[dict get $areas $macro/$pin $key] + $area}]
      }
    }
    close $handle
  }
  return $areas
}

if {$::env(HANDOFF_LEF)} {
  set lef $::env(HANDOFF_DIR)/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set areas [antenna_areas $::env(HANDOFF_CELL_LEFS)]

  set pin_lines [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set gate 0
    set diff 0
    foreach iterm [[$bterm getNet] getITerms] {
      set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $areas $key]} {
        error "handoff_abstract: no antenna areas for $key on pin [$bterm getName]"
      }
      set gate [expr {$gate + [dict get $areas $key gate]}]
      set diff [expr {$diff + [dict get $areas $key diff]}]
    }
    set lines {}
    if {$gate > 0} {
      lappend lines [format "    ANTENNAGATEAREA %.4f ;" $gate]
    }
    if {$diff > 0} {
      lappend lines [format "    ANTENNADIFFAREA %.4f ;" $diff]
    }
    dict set pin_lines [$bterm getName] $lines
  }

  set handle [open $lef]
  set text [split [read $handle] "\n"]
  close $handle
  set handle [open $lef w]
  set pin ""
  set placed 0
  foreach line $text {
    puts $handle $line
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {^\s*USE SIGNAL ;} $line] && [dict exists $pin_lines $pin]} {
      foreach extra [dict get $pin_lines $pin] {
        puts $handle $extra
      }
      incr placed
    }
  }
  close $handle
  if {$placed != [dict size $pin_lines]} {
    error "handoff_abstract: antenna areas for $placed of [dict size $pin_lines] signal pins placed in $lef"
  }
  puts "handoff_abstract: antenna areas on $placed signal pins"
}

# Fillers have no function and only supply pins, so they are left out.
# Antenna diodes stay, since the extraction counts their pins.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
    lappend physical $master
  }
}
set physical [lsort -unique $physical]
write_verilog -remove_cells $physical $::env(HANDOFF_DIR)/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_DIR)/${design}_supply.v
