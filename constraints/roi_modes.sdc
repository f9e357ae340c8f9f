# ==============================================================================
# roi_modes.sdc    Mode selection, clock periods and derates
# ==============================================================================

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Sign-off names the mode. The flow runs "flow", which is func with scan_en and
# test_mode left free, so that shift paths get hold repair too.
set roi_mode func
if {[info exists ::env(ROI_SDC_MODE)]} {
  set roi_mode $::env(ROI_SDC_MODE)
}
if {[info exists ::env(SIGNOFF_MODE)]} {
  set roi_mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set roi_mode $::SIGNOFF_MODE
}
if {$roi_mode ni {flow func shift capture bist tap}} {
  error "roi_modes.sdc: unknown mode $roi_mode"
}

# ------------------------------------------------------------------------------
# Clock periods and uncertainty (ns)
# ------------------------------------------------------------------------------

set clk_period              8.695
set clk_shift_period        40.0
set tck_period              50.0
set setup_uncertainty       0.26
set hold_uncertainty        0.05

if {$roi_mode eq "shift"} {
  set clk_period $clk_shift_period
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
