# =============================================================================
# regions.tcl    Utilization of the top's placement regions
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(REGIONS_ODB)
source $::env(OBJECTS_DIR)/floorplan_numbers.tcl

set block [ord::get_db_block]
set dbu [expr { double([$block getDefUnits]) }]
set report [open $::env(REGIONS_REPORT) w]

proc note { text } {
  upvar report report
  puts $report $text
  puts $text
}

# -----------------------------------------------------------------------------
# Region boxes (um)
# -----------------------------------------------------------------------------
set regions [dict create]
dict for {name boxes} $floorplan_regions {
  dict set regions $name $boxes
}
dict set regions strip [list $floorplan_strip]
dict set regions slots $floorplan_slots

proc region_of { x y } {
  upvar regions regions
  dict for {name boxes} $regions {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1 } {
        return $name
      }
    }
  }
  return outside
}

# -----------------------------------------------------------------------------
# Cell area by region and by unit
# -----------------------------------------------------------------------------
# Standard cells count with taps, without fill and decap.
set area [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isFiller] || [string match sg13g2_decap* [$master getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  set cell [expr { [$master getWidth] * [$master getHeight] / $dbu / $dbu }]
  set region [region_of $x $y]
  if { ![dict exists $area $region] } {
    dict set area $region 0.0
  }
  dict set area $region [expr { [dict get $area $region] + $cell }]

  set unit [lindex [split [$inst getName] /] 0]
  if { $unit eq [$inst getName] } {
    set unit top
  }
  set key "$unit $region"
  if { ![dict exists $unit_area $key] } {
    dict set unit_area $key 0.0
  }
  dict set unit_area $key [expr { [dict get $unit_area $key] + $cell }]
}

note [format "%-10s %12s %12s %8s" region "area um2" "cells um2" "util %"]
set total_area 0.0
set total_cells 0.0
dict for {name boxes} $regions {
  set region_area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set region_area [expr { $region_area + ($x1 - $x0) * ($y1 - $y0) }]
  }
  set cells [expr { [dict exists $area $name] ? [dict get $area $name] : 0.0 }]
  set total_area [expr { $total_area + $region_area }]
  set total_cells [expr { $total_cells + $cells }]
  note [format "%-10s %12.0f %12.0f %8.1f" $name $region_area $cells [expr { 100.0 * $cells / $region_area }]]
}
note [format "%-10s %12.0f %12.0f %8.1f" placeable $total_area $total_cells [expr { 100.0 * $total_cells / $total_area }]]
set outside [expr { [dict exists $area outside] ? [dict get $area outside] : 0.0 }]
note [format "%-10s %12s %12.0f" outside - $outside]

note ""
note "cell area (um2) by unit and region"
foreach key [lsort [dict keys $unit_area]] {
  note [format "  %-16s %-10s %10.0f" {*}$key [dict get $unit_area $key]]
}
close $report
