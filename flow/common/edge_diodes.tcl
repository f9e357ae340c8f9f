# ==============================================================================
# edge_diodes.tcl    Antenna diodes on nets across a partition edge
# ==============================================================================

# The abstract of a partition carries no antenna values, so a long net across
# its edge can break the antenna rule in the GDS while check_antennas passes.
# A diode goes beside each input pin of a partition (EDGE_DIODES = inputs) and
# beside each gate that a partition drives (EDGE_DIODES = loads).

set ::diode_block [ord::get_db_block]
set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set ::diode_count 0

proc edge_diode {net x y} {
  set name "edge_diode_$::diode_count"
  incr ::diode_count
  set diode [odb::dbInst_create $::diode_block $::diode_master $name]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# ------------------------------------------------------------------------------
# Partition inputs
# ------------------------------------------------------------------------------

if {$::env(EDGE_DIODES) eq "inputs"} {
  set core [$::diode_block getCoreArea]
  foreach bterm [$::diode_block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1440)}]
      set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 3780)}]
      edge_diode $net $x $y
      break
    }
  }
}

# ------------------------------------------------------------------------------
# Gates driven by a partition
# ------------------------------------------------------------------------------

if {$::env(EDGE_DIODES) eq "loads"} {
  foreach inst [$::diode_block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock] || ![$load isInputSignal]} {
          continue
        }
        lassign [$gate getLocation] x y
        edge_diode $net $x $y
      }
    }
  }
}

puts "edge_diodes: $::diode_count diodes"
global_connect
detailed_placement
check_placement -verbose
