# ==============================================================================
# level_cells.tcl    Cells, keep-outs and scan chains of one level
# ==============================================================================

# level_checks.py runs this with LEVEL_ODB set and reads the lines tagged
# "level:".

if {![info exists ::env(LEVEL_ODB)] || ![file readable $::env(LEVEL_ODB)]} {
  error "level_cells.tcl: set LEVEL_ODB to a readable database"
}
read_db $::env(LEVEL_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]

proc um {value} {
  return [format %.3f [expr {$value / $::dbu}]]
}

proc box {rect} {
  return "[um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]"
}

puts "level: block [$block getName]"
puts "level: core [box [$block getCoreArea]]"

# ------------------------------------------------------------------------------
# Macros, blockages and cells
# ------------------------------------------------------------------------------

set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set outline [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      puts "level: macro $name [$master getName] [box $outline]"
    } else {
      set x0 [expr {[$outline xMin] - [$halo xMin]}]
      set y0 [expr {[$outline yMin] - [$halo yMin]}]
      set x1 [expr {[$outline xMax] + [$halo xMax]}]
      set y1 [expr {[$outline yMax] + [$halo yMax]}]
      puts "level: macro $name [$master getName] [um $x0] [um $y0] [um $x1] [um $y1]"
    }
    continue
  }
  if {[$master isFiller]} {
    incr fillers
    continue
  }
  set outline [$inst getBBox]
  set x [um [expr {([$outline xMin] + [$outline xMax]) / 2}]]
  set y [um [expr {([$outline yMin] + [$outline yMax]) / 2}]]
  puts "level: cell $name [$master getName] [$master getType] $x $y"
}
puts "level: fillers $fillers"

foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts "level: master [$master getName] [um [$master getWidth]] [um [$master getHeight]]"
  }
}

foreach blockage [$block getBlockages] {
  set kind [expr {[$blockage isSoft] ? "soft" : "hard"}]
  puts "level: blockage $kind [box [$blockage getBBox]]"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Chain cells reached from a net, through buffers and inverters that repair
# may have put on the chain: scan flops by SCD, lockup latches by D, scan
# inputs of blocks, and scan output ports.
proc buffer_cell {master} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} $master
}

proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[$net getName] in $seen} {
      continue
    }
    lappend seen [$net getName]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend found [list block [$inst getName] $pin]
      } elseif {$pin eq "SCD"} {
        lappend found [list flop [$inst getName]]
      } elseif {[string match sg13g2_dllrq_* $master] && $pin eq "D"} {
        lappend found [list latch [$inst getName]]
      } elseif {[buffer_cell $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "level_cells.tcl: [$inst getName] has no net on $pin"
  }
  return [$iterm getNet]
}

# The clock branch of a clock pin: the first net above it, through the
# tree's buffers and inverters, that is a tap or cluster net (clk_regs_*), a
# clock gate's output or a net without a driving cell.
proc clock_branch {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "level_cells.tcl: [[$iterm getInst] getName] has no clock net"
  }
  for {set depth 0} {$depth < 100} {incr depth} {
    if {[string match clk_regs_* [$net getName]]} {
      return [$net getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set master [[$driver getMaster] getName]
    # The tree step's copies of a clock gate (clone_N_NAME) split one gated
    # net, as leaf buffers split a tap's net, so they count as their gate.
    if {[string match *lgcp* $master]} {
      return "gate:[regsub {^clone_[0-9]+_} [$driver getName] {}]"
    }
    if {![buffer_cell $master]} {
      return "driver:[$driver getName]"
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      error "level_cells.tcl: clock buffer [$driver getName] has no input net"
    }
  }
  error "level_cells.tcl: no clock branch within 100 stages of [[$iterm getInst] getName]"
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "level: scan_flops $scan_flops"

# One line per chain: its flops, latches and the blocks it passes, then its
# end. A flop followed by a flop or latch on another clock branch, with no
# lockup latch between them, gives a crossing line.
set index 0
while {[set bterm [$block findBTerm "scan_in\[$index\]"]] ne "NULL"} {
  set flops 0
  set latches 0
  set passes {}
  set net [$bterm getNet]
  set end "none"
  set launching ""
  while {$net ne "NULL"} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "branch:[llength $loads]"
      break
    }
    lassign [lindex $loads 0] kind name pin
    switch $kind {
      port {
        set end $name
        break
      }
      flop -
      latch {
        set inst [$block findInst $name]
        set branch [clock_branch [$inst findITerm [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]]]
        if {$launching ne "" && [lindex $launching 1] ne $branch} {
          puts "level: crossing $index [lindex $launching 0] [lindex $launching 1] $name $branch"
        }
        if {$kind eq "flop"} {
          incr flops
          set launching [list $name $branch]
        } else {
          incr latches
          set launching ""
        }
        set net [output_net $inst Q]
      }
      block {
        set launching ""
        lappend passes $name/$pin
        set net [output_net [$block findInst $name] [string map {scan_in scan_out} $pin]]
      }
    }
    if {$flops + $latches > $scan_flops + 1000} {
      set end "loop"
      break
    }
  }
  puts "level: chain $index flops $flops latches $latches end $end passes [join $passes ,]"
  incr index
}
puts "level: end"
