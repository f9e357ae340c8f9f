.. ============================================================================
.. top-01.rst    Top placed with an estimated lane view
.. ============================================================================

top-01: top placed with an estimated lane
=========================================

The top was taken through synthesis, floorplan and detailed placement with the
real top RTL and the project's SDC, but with a lane view of estimated size
(1070.40 x 1409.94 um, the real pin list, flat timing arcs), because the
lane's views did not exist yet. All figures here are estimates for that
reason.

The die came out at 4366.08 x 1746.36 um (5:2). The south band is 302.40 um
tall and holds the two frame buffer halves at the middle with their pins
north, ten register rows and a clock corridor. The top's logic sits in regions
at its interfaces, sized for 52% of their units' cell area, and the rest of
the band and the channels are hard placement blockages (review R12). Over all
placeable area the top is at 44.1%.

Earlier floorplans of this run decided the region plan, as given in the table
below.

============================================ ========= ==========
Floorplan                                    Setup WNS TNS
============================================ ========= ==========
one frame region split around the buffer     -8.84 ns  -2177 ns
regions at the interfaces, project SDC       -1.76 ns  -9.5 ns
plus registers placed at the buffer's pins   -1.44 ns  -4.66 ns
current, detailed placement                  -0.42 ns  -1.37 ns
current, after post-place repair             +0.01 ns  0
============================================ ========= ==========

The worst placed path ran from the frame builder's ring pointer to its write
data in 24 cells, and an earlier one through the uplink's CRC. Both got a
register stage in commit 357280c. The frame buffer's read access alone takes
7.0 ns at the slow corner, so its read data registers were moved onto its
pins.

Global routing overflowed in every floorplan tried, with about 20,000
overflowing gcells, nearly all of them detours over the lanes. The frame
buffer blocks Metal1 to Metal4 over 1.39 mm in the middle of the band, so
about 400 tracks cross there while 240 nets span the whole buffer. This is
open.

Not run: the clock tree, routing, IR drop, scan insertion at the top.

The picture ``top-01-placed.png`` shows the estimated lanes and the frame
buffer in slate, hard blockages in dark red, frame build in green, the uplink
in magenta, time base and downlink in blue, the TAP in orange and BIST in
yellow.
