# =============================================================================
# eco_edit.tcl    The top's own edits of its routed database
# =============================================================================

# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL) before its repair: net names
# that a netlist can hold, the south fingers cleared of the other rail's
# vias, clones of the clock taps moved behind their balancing delay, and
# clock buffers split to the fanout limit.

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
source $::env(FLOW_COMMON)/net_names.tcl
source $::env(TOP_FLOW)/tap_clearance.tcl

# -----------------------------------------------------------------------------
# Clones of a clock tap take their original's input
# -----------------------------------------------------------------------------
# The flow clones clock buffers ahead of a clock gate's clone after the
# balancing delay has been planned, so a clone can sit ahead of that delay.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if { ![regexp {^clone_[0-9]+_(clk_tap_.*)$} [$inst getName] -> original] } {
    continue
  }
  set twin [$block findInst $original]
  if { $twin eq "NULL" } {
    error "eco_edit: no $original for [$inst getName]"
  }
  set want [[$twin findITerm A] getNet]
  set had [[$inst findITerm A] getNet]
  if { $had ne $want } {
    [$inst findITerm A] disconnect
    [$inst findITerm A] connect $want
    incr moved
    puts "eco_edit: [$inst getName] now takes [$want getName], as $original does"
    # buffers that drove the clone alone are left without a load
    while { [llength [$had getITerms]] == 1 } {
      set driver [[lindex [$had getITerms] 0] getInst]
      if { ![string match sg13g2_buf* [[$driver getMaster] getName]] } {
        break
      }
      set upstream [[$driver findITerm A] getNet]
      puts "eco_edit: [$driver getName] drove nothing else and is removed"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $had
      set had $upstream
    }
  }
}
puts "eco_edit: $moved clock tap clones moved behind their delay"

source $::env(FLOW_COMMON)/clock_fanout.tcl
