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
# Standard cell grid
# -----------------------------------------------------------------------------
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
# One TopMetal1 pair lies in each channel, where it joins the band's grid to
# the lanes' and the strip's.
add_pdn_stripe -grid top -layer TopMetal1 -width [dict get $supply tm1_width] \
  -spacing [dict get $supply tm1_width] -pitch [dict get $supply tm1_pitch] \
  -offset [dict get $supply tm1_offset]
add_pdn_stripe -grid top -layer TopMetal2 -width [dict get $supply tm2_width] \
  -spacing [dict get $supply tm2_spacing] -pitch [dict get $supply tm2_pitch] \
  -offset [dict get $supply tm2_offset] -starts_with POWER
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Lanes: their TopMetal1 supply pins joined from TopMetal2
# -----------------------------------------------------------------------------
define_pdn_grid -name lane -macro -cells roi_lane
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

# -----------------------------------------------------------------------------
# Frame buffer: Metal5 straps across the Metal4 supply pins
# -----------------------------------------------------------------------------
# Metal5 is the only signal layer across the macros, so its straps are sparse
define_pdn_grid -name frame_buffer -macro -cells RM_IHPSG13_2P_512x32_c2_bm_bist
add_pdn_stripe -grid frame_buffer -layer Metal5 -width 2.0 -spacing 2.0 -pitch 60.0 -offset 20.0
add_pdn_connect -grid frame_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid frame_buffer -layers {Metal5 TopMetal1}
