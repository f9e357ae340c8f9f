# ==============================================================================
# clock_gate_clones.tcl    Clock inputs of the tree builder's clock-gate clones
# ==============================================================================

# The tree builder clones a clock gate beside a far group of its sinks
# (instances clone_N_<gate>, nets clonenet_N_<net>) and can leave the
# clone's clock input open. In the top built on lane-20's views it cloned
# the BIST engine's gate u_bist/u_engine_gate/u_gate for one sink, the
# lockup latch at the end of chain 35 beside its port 2 mm west of the
# engine, and left the clone's CLK unconnected, so that the latch never
# opened and the scan shift simulation of chain 35 read only unknown bits.
#
# Each such clone takes its clock from the nearest register clocked by a
# branch of the same clock's tree (a net whose name holds the text that
# clock_tree.tcl gives the branches of clk, clk_regs_): the
# clone then repeats the gate's enable on a nearby leaf of the same clock,
# as the tree builder meant. Only a net with fewer loads than the fanout
# limit (CLOCK_FANOUT_LIMIT) is taken: in top-16 the clone made its leaf's
# ninth load, clock_fanout.tcl split the leaf buffer, and the twin made the
# cluster root's ninth load (fanout 9 against 8 at sign-off). A clone whose
# gate is on another clock, or for
# which no such register is found, stops the stage.

set block [ord::get_db_block]
set branches clk_regs_
set limit $::env(CLOCK_FANOUT_LIMIT)
set mended 0
foreach inst [$block getInsts] {
  if { ![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name] } {
    continue
  }
  set clock [$inst findITerm CLK]
  set gated [$inst findITerm GCLK]
  if { $clock eq "NULL" || $gated eq "NULL" || [$clock getNet] ne "NULL" } {
    continue
  }
  set original [$block findInst $original_name]
  if { $original eq "NULL" } {
    error "clock_gate_clones: [$inst getName] has an open clock input and no gate $original_name"
  }
  set source [[$original findITerm CLK] getNet]
  if { $source eq "NULL" || ![string match *$branches* [$source getName]] } {
    error "clock_gate_clones: [$inst getName] has an open clock input, and its gate's clock is not a branch $branches"
  }
  lassign [$inst getLocation] cx cy
  set best ""
  set best_distance 0
  foreach candidate [$block getInsts] {
    if { $candidate eq $inst || $candidate eq $original } {
      continue
    }
    set pin [$candidate findITerm CLK]
    if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
      continue
    }
    if { [$candidate findITerm GCLK] ne "NULL" } {
      continue
    }
    set net [$pin getNet]
    if { [$net getSigType] ne "CLOCK" || ![string match *$branches* [$net getName]]
         || [llength [$net getITerms]] > $limit } {
      continue
    }
    lassign [$candidate getLocation] x y
    set distance [expr { abs($x - $cx) + abs($y - $cy) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    error "clock_gate_clones: no register on a branch $branches with a free load for [$inst getName]"
  }
  $clock connect $best
  incr mended
  puts [format "clock_gate_clones: %s clock input on %s (gate %s on %s), nearest register %.1f um away" \
          [$inst getName] [$best getName] $original_name [$source getName] \
          [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}
puts "clock_gate_clones: $mended clock-gate clones with an open clock input connected"
