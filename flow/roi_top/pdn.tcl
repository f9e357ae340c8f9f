# =============================================================================
# pdn.tcl    Supply grid of roi_top
# =============================================================================

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl
set supply $floorplan_supply

# -----------------------------------------------------------------------------
# Global connections
# -----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# First pass: rails and TopMetal1 stripes under every second pin pair of the
# lanes, so that a stripe lies under a strap of its own net
# -----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width [dict get $supply tm1_width] \
  -spacing [dict get $supply tm1_spacing] -pitch [dict get $supply tm1_pitch] \
  -offset [dict get $supply tm1_offset] \
  -starts_with [expr { [dict get $supply tm1_first] eq "VDD" ? "POWER" : "GROUND" }]
add_pdn_connect -grid top -layers {Metal1 TopMetal1}

# Frame buffer: Metal5 straps across the Metal4 supply pins, sparse since
# Metal5 is the only signal layer across the macros
define_pdn_grid -name frame_buffer -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist
add_pdn_stripe -grid frame_buffer -layer Metal5 -width 2.0 -spacing 2.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid frame_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid frame_buffer -layers {Metal5 TopMetal1}
pdngen

# -----------------------------------------------------------------------------
# TopMetal2 bars, lane straps and jumpers; the flow's own pdngen call after
# this script makes their vias
# -----------------------------------------------------------------------------
source $::env(TOP_FLOW)/topmetal2.tcl

pdngen -reset
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}
define_pdn_grid -name lane -macro -cells roi_lane
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}
