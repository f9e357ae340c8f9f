# ==============================================================================
# net_names.tcl    Nets renamed where they share an instance's name
# ==============================================================================

# A Verilog netlist cannot hold a wire and a cell of one name. Each net that
# shares its name with an instance gets the suffix _net. Geometry is unchanged.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    if { [$block findNet ${name}_net] ne "NULL" } {
      error "net_names: both $name and ${name}_net exist"
    }
    $net rename ${name}_net
    incr renamed
  }
}
puts "net_names: $renamed nets renamed"
