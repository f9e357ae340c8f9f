# ==============================================================================
# clock_fanout.tcl    Clock buffers split to the library's fanout limit
# ==============================================================================

# The tree builder gives its root buffer up to 16 branches, against the
# library's fanout limit of 8. Each clock buffer over the limit gets twins of
# its own cell on its input, and its loads are shared out among them in
# order of position, west to east, so that each keeps a compact group.
#   CLOCK_FANOUT_LIMIT

set block [ord::get_db_block]
set limit $::env(CLOCK_FANOUT_LIMIT)
set split 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![string match sg13g2_buf* [$master getName]] } {
    continue
  }
  set output [$inst findITerm X]
  set net [$output getNet]
  if { $net eq "NULL" || [$net getSigType] ne "CLOCK" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $iterm]
    }
  }
  set count [llength $loads]
  if { $count <= $limit } {
    continue
  }
  set groups [expr { int(ceil($count / double($limit))) }]
  set loads [lsort -integer -index 0 $loads]
  set input [[$inst findITerm A] getNet]
  for { set group 1 } { $group < $groups } { incr group } {
    set name "[$inst getName]_split$group"
    set twin [odb::dbInst_create $block $master $name]
    set share [lrange $loads [expr { $group * $count / $groups }] [expr { ($group + 1) * $count / $groups - 1 }]]
    lassign [[[lindex $share 0 1] getInst] getLocation] x y
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input
    [$twin findITerm X] connect $twin_net
    foreach pair $share {
      set iterm [lindex $pair 1]
      $iterm disconnect
      $iterm connect $twin_net
    }
  }
  incr split
  puts "clock_fanout: [$inst getName] drove $count loads, now [expr { $groups - 1 }] twins share them"
}
puts "clock_fanout: $split clock buffers split to at most $limit loads"
