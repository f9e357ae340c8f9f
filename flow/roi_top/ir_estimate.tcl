# =============================================================================
# ir_estimate.tcl    Static drop of the top's grid, an estimate
# =============================================================================

# Sizes the top's grid before placement. Each lane draws the power of its own
# sign-off run and the top's cells share the rest evenly by area. Sources are
# the tap pins. The figure is an estimate: sign-off's drop is the measure.
#   IR_ODB, IR_LANE_WATTS, IR_TOP_WATTS, IR_OUT

read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# -----------------------------------------------------------------------------
# Sheet and via resistance of the kit's extraction rules
# -----------------------------------------------------------------------------
foreach {layer ohms} {Metal1 0.135 Metal2 0.103 Metal3 0.103 Metal4 0.103 Metal5 0.103
                      TopMetal1 0.021 TopMetal2 0.0145 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0
                      TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}

# -----------------------------------------------------------------------------
# Power by instance
# -----------------------------------------------------------------------------
set cells {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] eq "roi_lane" } {
    set_pdnsim_inst_power -inst [$inst getName] -power $::env(IR_LANE_WATTS)
  } elseif { ![$master isBlock] && [$inst isPlaced] && ![string match -nocase *fill* [$master getName]] } {
    lappend cells $inst
    set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] }]
  }
}
foreach inst $cells {
  set master [$inst getMaster]
  set share [expr { double([$master getWidth]) * [$master getHeight] / max($cell_area, 1.0) }]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr { $share * $::env(IR_TOP_WATTS) }]
}

# -----------------------------------------------------------------------------
# Drop of each rail
# -----------------------------------------------------------------------------
set_pdnsim_net_voltage -net VDD -voltage 1.2
set_pdnsim_net_voltage -net VSS -voltage 0.0
file mkdir $::env(IR_OUT)
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $::env(IR_OUT)/$net.voltage.csv
}
