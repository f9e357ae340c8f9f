# =============================================================================
# post_grt.tcl    Electrical repair with margin on the global routes
# =============================================================================

# The stage's own repair runs without margin and before its hold buffers,
# some of which then drive the frame buffer's pins too slowly. A long net's
# load after detailed routing came out up to 30% above its global-route
# estimate, so this repair keeps that margin.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30

# Global routes overstate a short net's load (0.3 fF/um against 0.17 in
# sign-off's extraction), which hid hold misses of up to 0.3 ns between the
# clusters. Placement parasitics stay within a few ps there, so hold, and
# the new hold buffers' own nets, are repaired on those.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin 30 -cap_margin 30
detailed_placement
global_route -end_incremental
check_placement -verbose

# -----------------------------------------------------------------------------
# Antennas of the repaired nets
# -----------------------------------------------------------------------------

# The stage's own antenna repair runs before this hook, so the nets of the
# buffers above went unrepaired: 17 of top-08's 28 antenna nets were new in
# this stage, with ratios up to 1495 on Metal5. The detailed route also
# found 27 that the global routes had not shown, and the top's router stalls
# after any later round of diodes, so this repair keeps a margin.
repair_antennas -ratio_margin $::env(TOP_ANTENNA_MARGIN) -iterations 5
check_placement -verbose
check_antennas

# -----------------------------------------------------------------------------
# Figures on the global routes
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min
