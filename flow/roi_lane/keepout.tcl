# ==============================================================================
# keepout.tcl    Placement keep-outs around the bank pairs
# ==============================================================================

# Created after the macro placer, which finds the banks fixed and counts
# blockages as if no cell could go beside them.
source $::env(LANE_PLAN)
lassign $lane_plan(core) core_lx core_ly core_ux core_uy

# Each back-to-back pair is blocked from band to band: the pin-edge halos,
# the gap between the pair and the strip beside the logic column.
set keepout_lx [expr {$lane_plan(macro_x) - $lane_plan(halo_side)}]
set pairs [list \
  [list [lindex $lane_plan(output) 1] [lindex $lane_plan(readout) 0]] \
  [list [lindex $lane_plan(readout) 1] [lindex $lane_plan(ingest) 0]]]
foreach pair $pairs {
  lassign $pair keepout_ly keepout_uy
  create_blockage -region [list $keepout_lx $keepout_ly $core_ux $keepout_uy]
}
