# ==============================================================================
# pdn.tcl    Lane power grid on Metal5 and TopMetal1
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid: Metal1 rails, TopMetal1 straps and pins
# ------------------------------------------------------------------------------

set rail_width              0.44
set strap_width             2.20
set strap_pitch             75.60
set strap_offset            13.60

define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid lane -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# Bank grid: Metal5 straps across the macros' Metal4 supply pins
# ------------------------------------------------------------------------------

# VDD! reaches only about 39 um in from a bank's pin edge and VDDARRAY! covers
# the rest, so the pitch puts two VDD straps over each. A closer pitch leaves
# no Metal5 track across a bank for the router.
set bank_strap_width        2.00
set bank_strap_spacing      4.00
set bank_strap_pitch        30.00
set bank_strap_offset       4.00

define_pdn_grid -name banks -macro -cells $::env(BANK_MACRO) -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $bank_strap_width -spacing $bank_strap_spacing \
  -pitch $bank_strap_pitch -offset $bank_strap_offset
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
