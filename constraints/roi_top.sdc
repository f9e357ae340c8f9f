# ==============================================================================
# roi_top.sdc    Top level constraints for every mode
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
# Clock tck
# ------------------------------------------------------------------------------

create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks tck]
set_clock_uncertainty -hold  $hold_uncertainty  [get_clocks tck]

# ------------------------------------------------------------------------------
# Test controls by mode
# ------------------------------------------------------------------------------

# test_mode is the TAP's SCAN_MODE register, found as the driver of its net
set test_mode_pin [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

switch $roi_mode {
  func -
  bist -
  tap {
    # scan off: functional and TAP paths only
    set_case_analysis 0 [get_ports scan_en]
    # SCAN_MODE not loaded
    set_case_analysis 0 $test_mode_pin
  }
  shift {
    # chains shifting at the tester's rate. scan_en is left free and timed
    # as data at the shift period: the tester changes it after a shift or
    # capture edge, and it reaches every scan enable, in the lanes too,
    # before the next edge.
    # SCAN_MODE loaded, clock gates open
    set_case_analysis 1 $test_mode_pin
  }
  capture {
    # functional paths at speed
    set_case_analysis 0 [get_ports scan_en]
    # SCAN_MODE loaded, clock gates open
    set_case_analysis 1 $test_mode_pin
  }
}

# ------------------------------------------------------------------------------
# Ports by interface
# ------------------------------------------------------------------------------

set link_inputs     [get_ports {link*_valid link*_data*}]
set downlink_inputs [get_ports {dl_valid dl_data*}]
set uplink_inputs   [get_ports ul_ready]
set uplink_outputs  [get_ports {ul_valid ul_data*}]
set tap_inputs      [get_ports {tdi tms}]
set tap_outputs     [get_ports tdo]
set scan_inputs     [get_ports {scan_en scan_in*}]
set scan_outputs    [get_ports scan_out*]
set async_inputs    [get_ports {rst_n trst_n}]

# Outside shift, scan_en is held low, so the chain inputs reach only scan
# flops' unselected SCD pins. The lanes' timing views keep the arc from
# scan_in to the chain's first flop, which scan_en no longer disables there.
if {$roi_mode in {func bist tap capture}} {
  set_false_path -from [get_ports scan_in*]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $tap_inputs
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {ul_valid ul_data* tdo}]
set_max_fanout 8 [current_design]

# ------------------------------------------------------------------------------
# Port budgets (ns, from the mean clock arrival at the registers)
# ------------------------------------------------------------------------------

set link_input_max          3.1
set link_input_min          0.1
set phy_input_max           4.3
set phy_input_min           0.2
set phy_output_max          4.3
set phy_output_min          0.0
set tap_budget              [expr {0.40 * $tck_period}]
set scan_budget             [expr {0.40 * $clk_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_tck [at_mean_arrival tck]

# links, deserializers adjacent
set_input_delay {*}$outside -max $link_input_max $link_inputs
set_input_delay {*}$outside -min $link_input_min $link_inputs

# downlink and uplink, PHYs across the die
set_input_delay  {*}$outside -max $phy_input_max  [concat $downlink_inputs $uplink_inputs]
set_input_delay  {*}$outside -min $phy_input_min  [concat $downlink_inputs $uplink_inputs]
set_output_delay {*}$outside -max $phy_output_max $uplink_outputs
set_output_delay {*}$outside -min $phy_output_min $uplink_outputs

# TAP
set_input_delay  {*}$outside_tck -max $tap_budget $tap_inputs
set_input_delay  {*}$outside_tck -min 0.0         $tap_inputs
set_output_delay {*}$outside_tck -max $tap_budget $tap_outputs
set_output_delay {*}$outside_tck -min 0.0         $tap_outputs

# scan, driven and sampled by the tester on clk. Every chain ends in a
# lockup latch that opens on the falling edge, so the scan outputs count
# from that edge.
set_input_delay  {*}$outside -max $scan_budget $scan_inputs
set_input_delay  {*}$outside -min 0.0          $scan_inputs
set_output_delay {*}$outside -clock_fall -max $scan_budget $scan_outputs
set_output_delay {*}$outside -clock_fall -min 0.0          $scan_outputs

# The flow repairs scan-output hold 0.15 ns harder than sign-off reads it.
# Flat timing counts these ports from the mean arrival over both levels,
# 0.105 ns after the top's own reference register in top-08, where
# scan_out[35] passed here by 0.088 ns and missed flat by 0.017 ns.
if {$roi_mode eq "flow"} {
  set_output_delay {*}$outside -clock_fall -min -0.15 $scan_outputs
}

# ------------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ------------------------------------------------------------------------------

# rst_n meets only its two-flop synchronizer and trst_n only the TAP's
# asynchronous resets. Each is bounded to one clk period, with no hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock tck [get_ports trst_n]
set_max_delay -ignore_clock_latency -from $async_inputs $clk_period
set_false_path -hold -from $async_inputs

# BIST_RUN enters the clk domain through a synchronizer, and SCAN_MODE is held
# static while the tester runs clk. The bound keeps both within a clk period.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

# BIST done enters the tck domain through a synchronizer, and the status bits
# are captured only after the synchronized done, so they are stable by then.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
