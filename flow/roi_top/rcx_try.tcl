# ==============================================================================
# rcx_try.tcl    Extraction of a routed top without some nets' wires
# ==============================================================================

read_db $::env(RCX_ODB)
set block [ord::get_db_block]

# routed signal and clock nets, one a line
if {[info exists ::env(RCX_LIST)]} {
  set out [open $::env(RCX_LIST) w]
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      puts $out [$net getName]
    }
  }
  close $out
  exit
}

set file [open $::env(RCX_REMOVE)]
foreach name [split [string trim [read $file]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    error "rcx_try: no routed net $name"
  }
  odb::dbWire_destroy [$net getWire]
}
close $file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "rcx_try: extraction complete"
