.. ============================================================================
.. top-03.rst    Top scan chains and first clock trees
.. ============================================================================

top-03: scan chains and clock tree trials at the top
====================================================

The top was synthesized and placed with the views of the lane of lane-07
(taken after its tree) and the RTL of commit ac0cc18 with the frame builder's
register stage in the working copy. Scan insertion at the top swapped 3,045
flops (61 TAP flops left out) and stitched four chains in placement order::

    scan_swap: 3045 flops swapped, 61 excluded
    scan_stitch: 4 chains of 761 761 761 762 flops, 5 lockup latches

The first clock tree stopped in detailed placement (DPL-0036): its branch
points along the band fell on the hard blockages that keep the logic in its
regions. From the tree on these blockages are made soft
(``flow/roi_top/open_band.tcl``).

With buffers every 100 um the trunk and branches to the lanes took 5.95 ns
to the lane clock pins. With buffers every 400 um, and clock wires estimated
with Metal5's resistance and capacitance, the tree builder reached the lane
pins at 1.76 ns and the top's registers at 4.78 to 4.98 ns, since it takes
the lanes' own insertion delay from their timing views::

    port clk -> wire11924 (1098, 79) -> clkbuf_0_clk (2041, 261)
             -> clkbuf_1_1_0_clk (2385, 261) -> clkbuf_leaf_0_clk (2793, 352)
             -> wire11925 -> u_lane0/clk   1.763 ns
             -> wire11926 -> u_lane3/clk   1.757 ns

A balancing step that delayed the lanes' branch to the registers' latest
arrival added a chain of 23 buffers (2.3 ns) and was dropped. The figures are
from placement-based wire estimates at the slow corner.
