# ==============================================================================
# write_netlist.tcl    Simulation netlist from a placed or routed database
# ==============================================================================

# Fillers, tap cells and decaps have no function and are left out.
read_db $::env(NETSIM_ODB)
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]
      || [string match sg13g2_antennanp $master] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lappend physical $master
  }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(NETSIM_NETLIST)
