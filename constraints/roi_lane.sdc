# ==============================================================================
# roi_lane.sdc    Lane partition constraints for every mode
# ==============================================================================

# The flow reads a copy of this file from its results folder.
set constraints_dir [file dirname [info script]]
if {[info exists ::env(ROI_CONSTRAINTS)]} {
  set constraints_dir $::env(ROI_CONSTRAINTS)
}
source [file join $constraints_dir roi_modes.sdc]

# ------------------------------------------------------------------------------
# Clock clk
# ------------------------------------------------------------------------------

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks clk]

# ------------------------------------------------------------------------------
# Test controls by mode
# ------------------------------------------------------------------------------

switch $roi_mode {
  func -
  bist {
    # scan off: functional paths only
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
  shift {
    # chains shifting at the tester's rate, clock gates open. scan_en is
    # left free and timed as data at the shift period.
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # functional paths at speed
    set_case_analysis 0 [get_ports scan_en]
    # clock gates held open as in shift
    set_case_analysis 1 [get_ports test_mode]
  }
}

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------

set link_inputs [get_ports {link_valid* link_data*}]

set boundary_inputs [get_ports {
  rst lane_id* tb_* tbl_write tbl_lane* tbl_window* tbl_data* tbl_commit
  tbl_commit_slice* cfg_* out_ready bist_run
}]
set boundary_outputs [get_ports {
  tbl_applied out_valid out_hit out_end out_data* out_end_info* bist_done bist_fail*
}]

set test_inputs  [get_ports {test_mode scan_en scan_in*}]
set test_outputs [get_ports {scan_out*}]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

# Timing views leave the drivers out: write_timing_model would count them
# into every arc.
if {![info exists ::env(ROI_SDC_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Port budgets (ns, from the mean clock arrival at the registers)
# ------------------------------------------------------------------------------

# The links reach the lane through the top's port buffers: the top's 3.1 ns
# budget plus 0.4 ns for that buffer and its wire. Every other port is
# registered on both sides, and the period is split about evenly, with the
# top's share covering the wire across the die.
set link_input_max          3.5
set link_input_min          0.1
set boundary_input_max      4.3
set boundary_input_min      0.2
set boundary_output_max     4.3
set boundary_output_min     0.0

# A chain ends in a lockup latch that opens at the falling edge. Sign-off
# counts the scan outputs from that edge, as the top's scan_out ports do:
# the top's 40% of the period plus 10% for its wire from the lane. The flow
# keeps 3.0 ns from the rising edge, which is 3 ns tighter at 115 MHz.
set scan_output_max         3.0
set scan_output_min         0.0
set scan_output_fall_max    [expr {0.50 * $clk_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# links
set_input_delay {*}$outside -max $link_input_max $link_inputs
set_input_delay {*}$outside -min $link_input_min $link_inputs

# top registers to lane
set_input_delay {*}$outside -max $boundary_input_max $boundary_inputs
set_input_delay {*}$outside -min $boundary_input_min $boundary_inputs

# lane to top registers
set_output_delay {*}$outside -max $boundary_output_max $boundary_outputs
set_output_delay {*}$outside -min $boundary_output_min $boundary_outputs

# scan and test controls. In shift, scan_en comes from the tester through
# the top: the top's 40% of the period plus 10% for its wire to the lane.
set scan_enable_max         [expr {$roi_mode eq "shift" ? 0.50 * $clk_period : $boundary_input_max}]
set_input_delay  {*}$outside -max $boundary_input_max $test_inputs
set_input_delay  {*}$outside -max $scan_enable_max    [get_ports scan_en]
set_input_delay  {*}$outside -min $boundary_input_min $test_inputs
if {$roi_mode eq "flow"} {
  set_output_delay {*}$outside -max $scan_output_max $test_outputs
  set_output_delay {*}$outside -min $scan_output_min $test_outputs
} else {
  set_output_delay {*}$outside -clock_fall -max $scan_output_fall_max $test_outputs
  set_output_delay {*}$outside -clock_fall -min $scan_output_min      $test_outputs
}
