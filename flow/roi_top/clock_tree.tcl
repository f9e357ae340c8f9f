# =============================================================================
# clock_tree.tcl    Clock trunk and H-tree to the lanes
# =============================================================================

# clk enters at the southwest corner. A trunk of buffers runs up to the band
# and along it to the root in the middle of the die. From the root a balanced
# H-tree runs under the lanes: two branches, each splitting to two leaves,
# every leaf driving one lane's clock pin. Both halves are mirror images, so
# every lane's pin sees the same buffers and wire lengths. The top's own
# registers and memories hang from taps in clusters (clk_regs_*), whose trees
# the tree builder makes (CTS_ARGS -clk_nets) and clock_balance.tcl delays to
# the lanes' registers.

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_CELL)]
set tree_master [[ord::get_db] findMaster $::env(CLOCK_TREE_CELL)]
set tap_master [[ord::get_db] findMaster $::env(CLOCK_TAP_CELL)]
set stage_um $::env(CLOCK_STAGE_UM)
if { $trunk_master eq "NULL" || $tree_master eq "NULL" || $tap_master eq "NULL" } {
  error "clock_tree: no cell $::env(CLOCK_TRUNK_CELL), $::env(CLOCK_TREE_CELL) or $::env(CLOCK_TAP_CELL)"
}

# -----------------------------------------------------------------------------
# Buffers along a Manhattan path, the last one at its end
# -----------------------------------------------------------------------------
# path: corner points in um; returns the output net of the last buffer
proc stages { name master input path stage_um } {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr { $length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1]) }]
  }
  set count [expr { max(1, int(ceil($length / $stage_um - 1e-6))) }]
  set net $input
  for { set index 1 } { $index <= $count } { incr index } {
    # the point at this fraction of the path
    set along [expr { $length * $index / $count }]
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set piece [expr { abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1]) }]
      if { $along <= $piece + 1e-6 } {
        set f [expr { $piece > 0 ? $along / $piece : 0.0 }]
        set x [expr { [lindex $a 0] + $f * ([lindex $b 0] - [lindex $a 0]) }]
        set y [expr { [lindex $a 1] + $f * ([lindex $b 1] - [lindex $a 1]) }]
        break
      }
      set along [expr { $along - $piece }]
    }
    set inst [odb::dbInst_create $block $master "${name}_buf_$index"]
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${name}_$index"]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
  }
  return $net
}

# -----------------------------------------------------------------------------
# Sinks: lanes' clock pins apart from the rest
# -----------------------------------------------------------------------------
set clk [[$block findBTerm clk] getNet]
set lane_pins [dict create]
set others {}
foreach iterm [$clk getITerms] {
  if { [$iterm isOutputSignal] } {
    error "clock_tree: clk already has a driver, [[$iterm getInst] getName]"
  }
  if { [[[$iterm getInst] getMaster] getName] eq "roi_lane" } {
    dict set lane_pins [[$iterm getInst] getName] $iterm
  } else {
    lappend others $iterm
  }
}
if { [dict size $lane_pins] != [llength $floorplan_lanes] } {
  error "clock_tree: [dict size $lane_pins] lane clock pins on clk, [llength $floorplan_lanes] lanes"
}
foreach iterm [concat [dict values $lane_pins] $others] {
  $iterm disconnect
}

# -----------------------------------------------------------------------------
# Trunk: from the pin up to the band and along it to the root
# -----------------------------------------------------------------------------
lassign [dict get $floorplan_clock pin] pin_x pin_y
lassign [dict get $floorplan_clock root] root_x root_y
set trunk_y [dict get $floorplan_clock trunk_y]
set core_y0 [lindex $floorplan_core 1]
set start [list $pin_x [expr { $core_y0 + 2.0 }]]
set root_net [stages clk_trunk $trunk_master $clk \
  [list $start [list $pin_x $trunk_y] [list $root_x $root_y]] $stage_um]

# -----------------------------------------------------------------------------
# H-tree: root to two branches, each branch to two leaves
# -----------------------------------------------------------------------------
set tree_y [dict get $floorplan_clock tree_y]
set lane_pin_y [dict get $floorplan_clock lane_pin_y]
set leaves [dict get $floorplan_clock leaves]
set names [lsort -dictionary [dict keys $lane_pins]]
foreach side {west east} branch_x [dict get $floorplan_clock branches] pair {{0 1} {2 3}} {
  set branch_net [stages clk_${side} $tree_master $root_net \
    [list [list $root_x $root_y] [list $root_x $tree_y] [list $branch_x $tree_y]] $stage_um]
  foreach index $pair {
    set leaf_x [lindex $leaves $index]
    set leaf_net [stages clk_leaf$index $tree_master $branch_net \
      [list [list $branch_x $tree_y] [list $leaf_x $tree_y]] $stage_um]
    [dict get $lane_pins [lindex $names $index]] connect $leaf_net
  }
}

# -----------------------------------------------------------------------------
# The top's own registers and memories in clusters, each with its own tap
# -----------------------------------------------------------------------------
# West of the downlink side the TAP, BIST and reset registers take their tap
# from the trunk's first stage. The frame buffer's clock pins have a cluster
# of their own, since the tree builder reaches macros by a shorter tree than
# registers. The downlink and uplink sides split at their boundary, and each
# side at the median of its sinks, with taps from the root.
proc centre_x { iterm } {
  set box [[$iterm getInst] getBBox]
  expr { ([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits] }
}
source $::env(TOP_FLOW)/cluster_sides.tcl
set groups [dict create west {} down {} up {} memories {}]
foreach iterm $others {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    dict lappend groups memories $iterm
  } else {
    dict lappend groups [cluster_side [centre_x $iterm] $floorplan_regions] $iterm
  }
}
set clusters [dict create west [dict get $groups west] memories [dict get $groups memories]]
foreach side {down up} {
  set sorted [lsort -real -index 0 [lmap iterm [dict get $groups $side] { list [centre_x $iterm] $iterm }]]
  set half [expr { [llength $sorted] / 2 }]
  dict set clusters ${side}1 [lmap pair [lrange $sorted 0 [expr { $half - 1 }]] { lindex $pair 1 }]
  dict set clusters ${side}2 [lmap pair [lrange $sorted $half end] { lindex $pair 1 }]
}

# A scan flop hangs on the cluster that its chain was stitched for
# (scan_branches.tcl), which differs from the rule above only near a median
# where detailed placement moved it. Chains then change cluster only where
# they were stitched to, and scan_lockups.tcl puts a latch there.
set regrouped [dict create]
dict for {name sinks} $clusters {
  dict set regrouped $name {}
}
set moved 0
dict for {name sinks} $clusters {
  foreach iterm $sinks {
    set stitched [odb::dbStringProperty_find [$iterm getInst] scan_branch]
    set target $name
    if { $stitched ne "NULL" } {
      # the stitch's name leads with its place from west to east
      set target [string trimleft [$stitched getValue] 0123456789]
      if { ![dict exists $regrouped $target] } {
        error "clock_tree: [[$iterm getInst] getName] was stitched for cluster $target, which does not exist"
      }
    }
    if { $target ne $name } {
      incr moved
    }
    dict lappend regrouped $target $iterm
  }
}
set clusters $regrouped
puts "clock_tree: $moved scan flops hung on the cluster of their chain rather than of their place"

set trunk_first [[[$block findInst clk_trunk_buf_1] findITerm X] getNet]
set record [open $::env(OBJECTS_DIR)/clock_clusters.tcl w]
puts $record "# written by clock_tree.tcl: the sinks of each cluster of the top's registers"
puts $record "set clock_clusters \[dict create\]"
dict for {name sinks} $clusters {
  if { [llength $sinks] == 0 } {
    error "clock_tree: cluster $name has no sinks"
  }
  set sx 0.0
  set sy 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sx [expr { $sx + ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set sy [expr { $sy + ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  }
  set cx [expr { $sx / [llength $sinks] }]
  set cy [expr { $sy / [llength $sinks] }]
  if { $name eq "west" } {
    set source $trunk_first
    set from [list $pin_x [expr { $core_y0 + 2.0 }]]
  } else {
    set source $root_net
    set from [list $root_x $root_y]
  }
  set net [stages clk_tap_$name $tree_master $source [list $from [list [lindex $from 0] $cy] [list $cx $cy]] $stage_um]
  $net rename clk_regs_$name
  foreach iterm $sinks {
    $iterm connect $net
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      # the tree builder leaves a net alone whose driver is one of its own
      # buffers, so the tap's last stage is another size
      [$iterm getInst] swapMaster $tap_master
      puts $record "dict set clock_taps $name [[$iterm getInst] getName]"
    }
  }
  puts $record "dict set clock_clusters $name \[list [lmap iterm $sinks { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]\]"
  puts [format "clock_tree: cluster %s, %d sinks about (%.0f, %.0f) um" $name [llength $sinks] $cx $cy]
}
close $record

global_connect
puts "clock_tree: trunk and H-tree to [dict size $lane_pins] lanes, [llength $others] sinks in [dict size $clusters] clusters"
