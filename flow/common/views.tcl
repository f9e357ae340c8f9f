# ==============================================================================
# views.tcl    Abstract LEF and one corner's timing view
# ==============================================================================

# One corner a session: with several loaded, every view gets the slow
# corner's clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(VIEW_SOURCE).odb $::env(VIEW_SOURCE).sdc

# The constraints are read again with the tree built, scan left free, and
# without drivers, which write_timing_model would count into every arc.
set ::clock_tree_built 1
set ::env(ROI_SDC_VIEWS) 1
read_sdc $::env(FLOW_SDC_FILE)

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
