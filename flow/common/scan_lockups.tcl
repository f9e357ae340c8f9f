# ==============================================================================
# scan_lockups.tcl    Lockup latches where the clock tree splits a chain
# ==============================================================================

# Sourced once the tree step has hung the registers on their branches (taps
# and clusters). Wherever a scan flop's output feeds the next element of its
# chain (the scan data pin of a flop, or the data pin of a lockup latch)
# whose clock is on another net, a lockup latch clocked by the launching
# flop's net, open while that clock is low, goes between them beside the
# launching flop. The tree builder then takes the latch as a sink of that
# branch. Placement repair may have buffered the link; the latch then drives
# the far element directly, and the buffers that served only it are removed
# for repair to buffer the new net. Gated branches got their latches at
# stitching (scan_stitch.tcl).

source $::env(FLOW_COMMON)/lockup.tcl

set block [ord::get_db_block]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]

proc is_scan_flop {inst} {
  expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}
}

proc is_lockup {inst} {
  expr {[[$inst getMaster] getName] eq "sg13g2_dllrq_1" && [string match scan_lockup_* [$inst getName]]}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the flop whose Q reaches this net, through buffers only
proc launching_flop {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "Q"} {
      return $inst
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  error "scan_lockups: more than 50 buffers before [$net getName]"
}

# buffers left without loads, back towards the launching flop
proc remove_unloaded {block net} {
  while {[llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    set driver [net_driver $net]
    if {$loads > 0 || $driver eq "" || ![is_buffer [$driver getInst]]} {
      return
    }
    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    puts "scan_lockups: [$buffer getName] served only the moved element, removed"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    if {$input eq "NULL"} {
      return
    }
    set net $input
  }
}

# each chain element's data pin and clock pin
set elements {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend elements [list $inst SCD CLK]
  } elseif {[is_lockup $inst]} {
    lappend elements [list $inst D GATE_N]
  }
}

set added 0
foreach element $elements {
  lassign $element inst data_pin clock_pin
  set data [$inst findITerm $data_pin]
  set data_net [$data getNet]
  if {$data_net eq "NULL"} {
    error "scan_lockups: [$inst getName]/$data_pin is not connected"
  }
  set launching [launching_flop $data_net]
  if {$launching eq ""} {
    continue
  }
  set launch_clock [[$launching findITerm CLK] getNet]
  set capture_clock [[$inst findITerm $clock_pin] getNet]
  if {$launch_clock eq "NULL" || $capture_clock eq "NULL"} {
    error "scan_lockups: [$launching getName] or [$inst getName] has no clock"
  }
  if {[$launch_clock getName] eq [$capture_clock getName]} {
    continue
  }
  set output [lockup $block $latch_master $tie_master $launching "branch_[incr added]"]
  $data disconnect
  $data connect $output
  remove_unloaded $block $data_net
  puts "scan_lockups: [$launching getName] ([$launch_clock getName]) to [$inst getName] ([$capture_clock getName])"
}
puts "scan_lockups: $added lockup latches where chains change clock branch"
