# ==============================================================================
# post_cts.tcl    Port budgets from the built tree, then repair
# ==============================================================================

# The port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
