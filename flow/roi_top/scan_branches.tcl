# =============================================================================
# scan_branches.tcl    The clock cluster that each top register will hang on
# =============================================================================

# Sourced by scan_stitch.tcl after global placement (SCAN_BRANCH_TCL), so
# that chains are stitched cluster by cluster. The rule is clock_tree.tcl's:
# west of the downlink side the west cluster, then the downlink and uplink
# sides, each split at the median of its registers. The tree step hangs each
# stitched flop on the cluster named here. Flops behind a clock gate keep
# their gate's branch and get no name. The stitch takes a net's branches in
# the order of their names, so each name leads with its place from west to
# east (1west to 5up2).

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
source $::env(TOP_FLOW)/cluster_sides.tcl
# hooks are sourced inside a procedure
set ::scan_branch_regions $floorplan_regions

proc scan_branch_keys {insts} {
  set block [ord::get_db_block]
  set clk [[$block findBTerm clk] getNet]
  set sides [dict create down {} up {}]
  set keys {}
  foreach inst $insts {
    if {[[[$inst findITerm CLK] getNet] getName] ne [$clk getName]} {
      lappend keys ""
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
    set side [cluster_side $x $::scan_branch_regions]
    lappend keys $side
    if {$side ne "west"} {
      dict lappend sides $side [list $x [$inst getName]]
    }
  }
  # each side at the median of its registers
  set half_of [dict create]
  foreach side {down up} {
    set sorted [lsort -real -index 0 [dict get $sides $side]]
    set half [expr {[llength $sorted] / 2}]
    foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
      dict set half_of [lindex $entry 1] ${side}1
    }
    foreach entry [lrange $sorted $half end] {
      dict set half_of [lindex $entry 1] ${side}2
    }
  }
  set order [dict create west 1 down1 2 down2 3 up1 4 up2 5]
  set named {}
  foreach inst $insts key $keys {
    set cluster [expr {$key in {down up} ? [dict get $half_of [$inst getName]] : $key}]
    lappend named [expr {$cluster eq "" ? "" : "[dict get $order $cluster]$cluster"}]
  }
  return $named
}
