# ==============================================================================
# keepout.tcl    Placement keep-outs around the bank pairs
# ==============================================================================

# Created after the macro placer, which finds the banks fixed and counts
# blockages as if no cell could go beside them.
source $::env(LANE_PLAN)
lassign $lane_plan(core) core_lx core_ly core_ux core_uy

# Each back-to-back pair is blocked from band to band over the full core
# width: the pin-edge halos, the gap between the pair and the routing channel
# west of it, which carries every net between two bands.
set pairs [list \
  [list [lindex $lane_plan(output) 1] [lindex $lane_plan(readout) 0]] \
  [list [lindex $lane_plan(readout) 1] [lindex $lane_plan(ingest) 0]]]
foreach pair $pairs {
  lassign $pair keepout_ly keepout_uy
  create_blockage -region [list $core_lx $keepout_ly $core_ux $keepout_uy]
}
