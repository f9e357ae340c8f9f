# =============================================================================
# rows.tcl    Rows and placement blockages around the regions
# =============================================================================

source $::env(OBJECTS_DIR)/floorplan_numbers.tcl

# The band and the strip start on the macros' edges, so no halo is cut. Rows
# between the lanes and between the frame buffer halves are dropped: no cell
# goes there, and their rails would reach no strap.
cut_rows -halo_width_x 0 -halo_width_y 0 -row_min_width 45

# -----------------------------------------------------------------------------
# Hard blockages outside the regions, strip and slots
# -----------------------------------------------------------------------------
foreach area $floorplan_blockages {
  create_blockage -region $area
}

# The link strip stays blocked through global placement (interfaces.tcl opens it)
create_blockage -region $floorplan_strip
