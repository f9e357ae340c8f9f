# =============================================================================
# rows.tcl    Rows and placement blockages around the regions
# =============================================================================

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl

# The band and the strip start on the macros' edges, so no halo is cut. Rows
# between the lanes and between the frame buffer halves are dropped: no cell
# goes there, and their rails would reach no strap.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width 45

# -----------------------------------------------------------------------------
# Rows cut back from the frame buffer macros
# -----------------------------------------------------------------------------
# The macros' buried n-layer needs 2.2 um of p-well to a cell's n-well and
# 3.2 um to another buried layer (the kit's NBL.c, NBL.d). Cells and fill
# that the repairs put beside a macro broke both, so no row reaches within
# FRAME_BUFFER_HALO um of a macro's west, east or north edge.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set halo [expr {round($::env(FRAME_BUFFER_HALO) * $dbu)}]
set min_width [expr {45 * $dbu}]
set cut 0
foreach buffer $floorplan_buffers {
  lassign [dict get $buffer box] bx0 by0 bx1 by1
  set x0 [expr {round($bx0 * $dbu) - $halo}]
  set x1 [expr {round($bx1 * $dbu) + $halo}]
  set y1 [expr {round($by1 * $dbu) + $halo}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
    set site [$row getSite]
    set pitch [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set origin [$row getOrigin]
    set rx0 [$box xMin]
    set rx1 [$box xMax]
    odb::dbRow_destroy $row
    incr cut
    # the parts west and east of the cut, on the row's own grid, if at least
    # as wide as cut_rows keeps
    set west [expr {($x0 - $rx0) / $pitch}]
    if {$west * $pitch >= $min_width} {
      odb::dbRow_create $block ${name}_w $site $rx0 [lindex $origin 1] $orient $direction $west $pitch
    }
    set east_x [expr {$rx0 + (($x1 - $rx0 + $pitch - 1) / $pitch) * $pitch}]
    set east [expr {($rx1 - $east_x) / $pitch}]
    if {$east * $pitch >= $min_width} {
      odb::dbRow_create $block ${name}_e $site $east_x [lindex $origin 1] $orient $direction $east $pitch
    }
  }
}
puts "rows: $cut rows cut back from the frame buffer macros"

# -----------------------------------------------------------------------------
# Hard blockages outside the regions, strip and slots
# -----------------------------------------------------------------------------
foreach area $floorplan_blockages {
  create_blockage -region $area
}

# The link strip stays blocked through global placement (interfaces.tcl opens it)
create_blockage -region $floorplan_strip
