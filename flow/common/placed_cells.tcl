# ==============================================================================
# placed_cells.tcl    Instance list of a placed database
# ==============================================================================

read_db $::env(CELLS_DB)

set block [ord::get_db_block]
set list_file [open $::env(CELLS_LIST) w]
set count 0

# name, master, master type, source, placement status
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $list_file "[$inst getName] [$master getName] [$master getType] [$inst getSourceType] [$inst getPlacementStatus]"
  incr count
}

# the reader counts against this line, so a cut list fails
puts $list_file "end [$block getName] $count"
close $list_file
