# =============================================================================
# open_band.tcl    Band blockages made soft for the clock tree
# =============================================================================

# The blockages keep the logic in its regions through placement. The tree's
# branch points and the repair buffers land anywhere along the band, so from
# the tree on the blockages are soft: placed cells stay, new ones may go there.
set opened 0
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    $blockage setSoft
    incr opened
  }
}
puts "open_band: $opened blockages made soft"

# The trunk's long segments route on Metal5 and above, so the tree is built
# and timed with Metal5's values rather than the platform's average.
set_wire_rc -clock -layer Metal5
