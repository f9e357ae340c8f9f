# ==============================================================================
# scan_swap.tcl    Scan flops in place of plain flops
# ==============================================================================

# scan_replace crashes on this kit once the power grid is built, so flops are
# swapped here, before the grid. SCD is tied to the flop's own Q until the
# chains are stitched in placement order.

set scan_twins {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan_swap.tcl: no net scan_en"
}

# flops left out of the chains, such as the TAP's own
set scan_exclude {}
if {[info exists ::env(SCAN_EXCLUDE)]} {
  set scan_exclude $::env(SCAN_EXCLUDE)
}

set swapped 0
set excluded 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  set name [$inst getName]
  set skip 0
  foreach pattern $scan_exclude {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} {
    incr excluded
    continue
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable

  set output [[$twin findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_scan_q"]
    [$twin findITerm Q] connect $output
  }
  [$twin findITerm SCD] connect $output
  incr swapped
}

puts "scan_swap: $swapped flops swapped, $excluded excluded"
