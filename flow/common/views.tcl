# ==============================================================================
# views.tcl    Abstract LEF and one corner's timing view
# ==============================================================================

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl

# The database is read without the stage's constraints: their input drivers
# (sg13g2_buf_4, clk included) stay set through a later read_sdc, and
# write_timing_model counts them into every arc (0.35 ns on the clock arcs
# of lane-13's slow view, whose clock pin drove the tree's root directly).
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints with the tree built, scan left free and no drivers. The
# clock pin gets the transition that the top's tree gives it at this corner
# (VIEW_CLOCK_SLEW, ns).
set ::clock_tree_built 1
set ::env(ROI_SDC_VIEWS) 1
read_sdc $::env(FLOW_SDC_FILE)
set clock_slew [dict get $::env(VIEW_CLOCK_SLEW) $::env(VIEW_CORNER)]
set_input_transition $clock_slew [get_ports clk]

if {[file exists $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef]} {
  read_spef $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEW_DIR)
write_timing_model $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$::env(VIEW_CORNER).lib
if {$::env(VIEW_CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
