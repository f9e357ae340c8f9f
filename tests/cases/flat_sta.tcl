# ==============================================================================
# flat_sta.tcl    Flat timing of the top with its four lanes
# ==============================================================================

# flat_timing.py runs this from the repository root, once a mode and corner,
# and reads the lines tagged "flat:". An empty FLAT_*_SPEF leaves the wires
# without parasitics.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode         [setting SIGNOFF_MODE func]
set corner       [setting FLAT_CORNER slow]
set top_netlist  [setting FLAT_TOP_NETLIST build/signoff/roi_top/layout/final.v]
set lane_netlist [setting FLAT_LANE_NETLIST build/signoff/roi_lane/layout/final.v]
set top_spef     [setting FLAT_TOP_SPEF ""]
set lane_spef    [setting FLAT_LANE_SPEF ""]
set lanes        {u_lane0 u_lane1 u_lane2 u_lane3}
set env(SIGNOFF_MODE) $mode
puts "flat: session mode $mode corner $corner"

# ------------------------------------------------------------------------------
# Liberty, one corner
# ------------------------------------------------------------------------------

set cell_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
set sram_dir [setting PDK_ROOT /opt/pdk]/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C.lib
    set sram_corner slow_1p08V_125C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C.lib
    set sram_corner fast_1p32V_m55C
  }
  default {
    error "flat_sta.tcl: unknown corner $corner"
  }
}
read_liberty $cell_dir/$cell_lib
foreach sram {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_dir/${sram}_$sram_corner.lib
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

foreach file [list $top_netlist $lane_netlist] {
  if {![file readable $file]} {
    error "flat_sta.tcl: no netlist $file"
  }
}
read_verilog $lane_netlist
read_verilog $top_netlist
link_design roi_top

# a lane left as a black box would time nothing inside it
foreach lane $lanes {
  set cell [get_cells $lane]
  if {![get_property $cell is_hierarchical] || [llength [get_cells -quiet $lane/*]] == 0} {
    error "flat_sta.tcl: $lane has no cells; is roi_lane in $lane_netlist?"
  }
}
set all_leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
puts "flat: cells [llength $all_leaves]"

if {$top_spef ne ""} {
  read_spef $top_spef
}
if {$lane_spef ne ""} {
  foreach lane $lanes {
    read_spef -path $lane $lane_spef
  }
}
report_parasitic_annotation

# ------------------------------------------------------------------------------
# Constraints of the mode
# ------------------------------------------------------------------------------

# The tree is built, so the port budgets count from the registers' mean
# clock arrival.
set ::clock_tree_built 1
source constraints/roi_top.sdc
set_propagated_clock [all_clocks]

# 5% OCV on cells and nets, as sign-off sets it, whatever the SDC holds
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Slack
# ------------------------------------------------------------------------------

puts "flat: setup"
report_worst_slack -max -digits 4
report_tns -max -digits 4
puts "flat: hold"
report_worst_slack -min -digits 4
report_tns -min -digits 4

# ------------------------------------------------------------------------------
# Clock sinks of clk
# ------------------------------------------------------------------------------

# every register clock pin, and every SRAM clock pin, whether or not the
# timer counts the macro as a register
set sinks [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *]
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

set registers [llength [all_registers -clock_pins]]
set tck_registers [llength [all_registers -clock tck -clock_pins]]
puts "flat: registers $registers clk [llength [all_registers -clock clk -clock_pins]] tck $tck_registers srams [llength $srams]"

# Late and early arrival of the rising clk edge, in ns. Read only after the
# slack reports: sta crashes on an arrival asked for before it has timed.
dict for {name pin} $sinks {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  puts "flat: sink $name $cell $late $early"
}

# each lane's clock pin, at the first cells inside it (an arrival read on a
# hierarchical pin crashes sta)
foreach lane $lanes {
  set late {}
  set early {}
  foreach pin [get_pins -of_objects [get_nets $lane/clk]] {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
      lappend late [get_property $pin arrival_max_rise]
      lappend early [get_property $pin arrival_min_rise]
    }
  }
  puts "flat: lane_clock $lane [tcl::mathfunc::min {*}$late] [tcl::mathfunc::min {*}$early]"
}
puts "flat: end"
