# =============================================================================
# eco_edit.tcl    The top's own edits of its routed database
# =============================================================================

# Sourced by flow/common/eco.tcl (ECO_EDIT_TCL), which for the top makes no
# repair (ECO_REPAIR = 0): net names that a netlist can hold, and the south
# fingers cleared of the other rail's vias. Neither touches a signal's wires.
# A repair that routed the top again in full took its clock off Metal4 and
# above, and lost 1.9 ns of setup and 1.6 ns of hold (run top-05).

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
source $::env(FLOW_COMMON)/net_names.tcl
source $::env(TOP_FLOW)/tap_clearance.tcl
