# ==============================================================================
# clock_balance.tcl    Delay early clock subtrees to the latest sink
# ==============================================================================

# The tree builder moves branch points that fall on a macro to the macro's
# edge, so subtrees beyond a bank arrive up to 0.4 ns late. Each subtree that
# arrives early by more than a step gets a chain of clock buffers at its
# input, top down, until every subtree ends within a step of the latest sink.

set ::balance_block [ord::get_db_block]
set ::balance_cell [expr {[info exists ::env(CLOCK_BALANCE_CELL)] ? $::env(CLOCK_BALANCE_CELL) : "sg13g2_buf_8"}]
set ::balance_step [expr {[info exists ::env(CLOCK_BALANCE_STEP)] ? $::env(CLOCK_BALANCE_STEP) : 0.05}]
set ::balance_count 0

proc balance_arrival {iterm} {
  if {[info exists ::balance_arrivals($iterm)]} {
    return $::balance_arrivals($iterm)
  }
  return -1.0
}

# the clock pin of a register or macro ends a path; a buffer or a clock gate
# passes the clock on to its output net
proc balance_node {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]} {
    return sink
  }
  if {[regexp {^sg13g2_(buf|slgcp|inv)} [$master getName]]} {
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        return [list node [$pin getNet]]
      }
    }
  }
  return none
}

proc balance_latest {net} {
  if {[info exists ::balance_latest([$net getName])]} {
    return $::balance_latest([$net getName])
  }
  set latest -1.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set node [balance_node $iterm]
    if {$node eq "sink"} {
      set time [balance_arrival $iterm]
      if {$time >= 0} {
        lappend ::balance_sinks $time
      }
      set latest [expr {max($latest, $time)}]
    } elseif {[lindex $node 0] eq "node"} {
      set latest [expr {max($latest, [balance_latest [lindex $node 1]])}]
    }
  }
  set ::balance_latest([$net getName]) $latest
  return $latest
}

# The early children of a net share one tapped chain, so that the net gains
# a single load and the latest child on it is not slowed.
proc balance_net {net target unit} {
  set taps {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set node [balance_node $iterm]
    if {[lindex $node 0] ne "node"} {
      continue
    }
    set child [lindex $node 1]
    set latest [balance_latest $child]
    if {$latest < 0} {
      continue
    }
    set gap [expr {$target - $latest}]
    if {$gap > $::balance_step} {
      lappend taps [list [expr {max(1, int(floor($gap / $unit)))}] $iterm]
    } else {
      balance_net $child $target $unit
    }
  }
  if {[llength $taps] == 0} {
    return
  }
  set taps [lsort -integer -index 0 $taps]
  set first [lindex $taps 0 1]
  lassign [[$first getInst] getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  for {set stage 1} {$stage <= [lindex $taps end 0]} {incr stage} {
    set pins {}
    foreach tap $taps {
      if {[lindex $tap 0] >= $stage} {
        set iterm [lindex $tap 1]
        lappend pins {*}[get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    set name "clkbal_$::balance_count"
    incr ::balance_count
    insert_buffer -buffer_cell $::balance_cell -load_pins $pins -location $location \
      -buffer_name $name -net_name "${name}_net"
  }
}

# A partition's clock pin stands for its registers, which the clock reaches
# later by the partition's own mean insertion delay (CLOCK_BALANCE_BLOCK_NS).
set sink_pins [expr {[info exists ::env(CLOCK_BALANCE_PINS)] ? $::env(CLOCK_BALANCE_PINS) : {*/CLK */*_CLK}}]
set block_latency [expr {[info exists ::env(CLOCK_BALANCE_BLOCK_NS)] ? $::env(CLOCK_BALANCE_BLOCK_NS) : 0.0}]

# ------------------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------------------

set clock_net [[$::balance_block findBTerm clk] getNet]
set unit 0.10
set passes 5
for {set pass 1} {$pass <= $passes + 1} {incr pass} {
  estimate_parasitics -placement
  array unset ::balance_latest
  array unset ::balance_arrivals
  foreach pin [get_pins -hierarchical $sink_pins] {
    set time [get_property $pin arrival_max_rise]
    if {$time ne ""} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
        set time [expr {$time + $block_latency}]
      }
      set ::balance_arrivals($iterm) $time
    }
  }
  set ::balance_sinks {}
  set target [balance_latest $clock_net]
  set earliest [tcl::mathfunc::min {*}$::balance_sinks]
  puts [format "clock_balance: pass %d, %d sinks from %.3f to %.3f ns" $pass [llength $::balance_sinks] $earliest $target]
  if {$pass > $passes || $target - $earliest <= 2 * $::balance_step} {
    break
  }
  set before $::balance_count
  balance_net $clock_net $target $unit
  puts "clock_balance: pass $pass added [expr {$::balance_count - $before}] buffers"
  if {$::balance_count == $before} {
    break
  }
}
puts "clock_balance: $::balance_count buffers in all"
