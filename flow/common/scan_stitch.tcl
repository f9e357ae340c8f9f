# ==============================================================================
# scan_stitch.tcl    Balanced scan chains in placement order
# ==============================================================================

# A chain moves to another clock branch, and ends, through a lockup latch
# clocked by the launching branch. The last latch stands at the scan output
# pin, so that the half period after it is left to the wire beyond the pin.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_bits $::env(SCAN_CHAIN_BITS)
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]

# ------------------------------------------------------------------------------
# Scan flops by clock branch
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/lockup.tcl

# A level whose clock tree splits one clock net into branches by place
# (SCAN_BRANCH_TCL) names each flop's coming branch, so that chains follow
# the branches; the name is kept on the flop (property scan_branch) for the
# tree step. Chains still cross branches where they must, and the tree step
# puts a lockup latch there (scan_lockups.tcl).
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  lappend flops $inst
}
set keys [lrepeat [llength $flops] ""]
if {[info exists ::env(SCAN_BRANCH_TCL)]} {
  source $::env(SCAN_BRANCH_TCL)
  set keys [scan_branch_keys $flops]
}
set branches [dict create]
set branch_nets [dict create]
set net_sizes [dict create]
foreach inst $flops key $keys {
  set clock [[[$inst findITerm CLK] getNet] getName]
  set branch $clock
  if {$key ne ""} {
    odb::dbStringProperty_create $inst scan_branch $key
    set branch "$clock $key"
  }
  dict lappend branches $branch $inst
  dict set branch_nets $branch $clock
  dict incr net_sizes $clock
}

# boustrophedon over bins of about two flop spacings
proc snake_order {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set bin [expr {max(7560.0, 2.0 * sqrt(double($width) * $height / [llength $insts]))}]
  set low [tcl::mathfunc::min {*}$ys]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set row [expr {int(($y - $low) / $bin)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set order {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

# largest clock net first, so that small gated branches share chain ends;
# nets of one size in the database's order, and a net's named branches in
# the order of their names
set sequence {}
set sizes {}
dict for {branch insts} $branches {
  lappend sizes [list [dict get $net_sizes [dict get $branch_nets $branch]] $branch]
}
if {[info exists ::env(SCAN_BRANCH_TCL)]} {
  set sizes [lsort -index 1 $sizes]
}
foreach entry [lsort -integer -decreasing -index 0 $sizes] {
  lappend sequence {*}[snake_order [dict get $branches [lindex $entry 1]]]
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch.tcl: no port $name"
  }
  return [$bterm getNet]
}

# a chain's last latch stands at its scan output pin, inside the core
proc pin_place {block name} {
  set core [$block getCoreArea]
  foreach pin [[$block findBTerm $name] getBPins] {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3780)}]
    return [list $x $y]
  }
  return ""
}

# a buffer between a scan port and the chain, standing at the port's pin
proc port_buffer {block master port from to} {
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_[regsub -all {[][]} $port _]"]
  set place [pin_place $block $port]
  if {$place eq ""} {
    error "scan_stitch.tcl: port $port has no pin"
  }
  $buffer setLocation {*}$place
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from
  [$buffer findITerm X] connect $to
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set count [llength $sequence]
set chains [llength $chain_bits]
set latches 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set bit [lindex $chain_bits $chain]
  set port "scan_in\[$bit\]"
  set previous [odb::dbNet_create $block "scan_in_${bit}_buffered"]
  port_buffer $block $buffer_master $port [port_net $block $port] $previous
  set previous_clock ""
  foreach flop [lrange $sequence $first $last] {
    set clock [[$flop findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      set previous [lockup $block $latch_master $tie_master $launching [incr latches]]
    }
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
    set previous_clock $clock
    set launching $flop
  }

  # the scan output port's tie cell gives way to the chain's last latch
  set out_net [port_net $block "scan_out\[$bit\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
  }
  set latch_net [odb::dbNet_create $block "scan_out_${bit}_latched"]
  lockup $block $latch_master $tie_master $launching [incr latches] $latch_net [pin_place $block "scan_out\[$bit\]"]
  port_buffer $block $buffer_master "scan_out\[$bit\]" $latch_net $out_net
  lappend lengths [expr {$last - $first + 1}]
}

puts "scan_stitch: $chains chains of $lengths flops, $latches lockup latches"
