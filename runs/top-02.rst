.. ============================================================================
.. top-02.rst    Top placed with the real lane views
.. ============================================================================

top-02: top with the real lane
==============================

The top was placed again with the lane's views taken after its clock tree
(lane-04's RTL, 1285.44 x 1784.16 um, one corner per session), the project's
SDC in every mode and the same region plan as top-01. The scan outputs now
count from the falling edge, since each chain ends in a lockup latch that
opens on it. Before that change all 27 failing endpoints were scan outputs,
down to -2.41 ns from lane 3's chain end to the west edge.

With the floorplan of top-01, global routing overflowed by 27,481, almost all
on Metal3 and inside lanes 1 and 2. Those were band nets detoured over the
lanes, because the frame buffer blocks Metal1 to Metal4 and about 500 nets
cross every vertical cut over it, with only Metal5 and the rows above the
buffer to carry them. Moving the buffer did not cure it, because the frame
builder's own nets, the read data and the broadcast cross between lanes 1 and
2 wherever the buffer sits. Giving the corridor above the buffer more rows
did, as the table below shows.

====================================== ========== ========== ===================
Floorplan                              Overflow   Wire       Placed WNS, func
====================================== ========== ========== ===================
corridor 5 rows (top-01's plan)        27,481     4.28 m     +0.25 ns
halves under the lanes' bank columns   13,325     3.85 m     +0.78 ns
whole buffer at the west end           8,063      3.64 m     -0.52 ns
corridor 15 rows                       1,330      2.84 m     +0.33 ns
corridor 17 rows                       570        2.80 m     -0.75 ns
corridor 18 rows (kept)                0          2.74 m     -0.24 ns
corridor 20 rows                       0          2.63 m     -1.24 ns
====================================== ========== ========== ===================

The kept floorplan has a die of 5414.88 x 2165.94 um (5:2) and a south band
347.76 um tall, which holds the frame buffer with its halo, ten register rows
and the 18-row routing corridor. The lanes sit at y 355.32 with channels of
39.84 um. Placed timing at the slow corner in functional mode, with an ideal
clock and before repair::

    setup WNS -0.244 ns, TNS -1.2 ns, 8 endpoints u_frame_build/g_lane[3].ring_ptr[*]
    cells: 10,385 logic, 2,586 buffers, 3,106 flops

The placed WNS moves by up to 2 ns between these floorplans, because each
lane's queue in the frame builder (lane 0 far west, lane 3 far east) is driven
by the builder's shared control 1.4 to 3 mm away. A register stage on that
control, or a frame builder per side of the buffer, would remove the
dependence. In the flow's own mode ``scan_en``, which every sign-off mode
holds constant, misses by about 0.7 ns to lanes 2 and 3.

Utilization per region is given below. The top's regions hold their units at
about 50%, but the strip, the west region and the clock slots are nearly
empty, so the top as a whole is at 41.8% and the top floorplan check fails on
it. The TAP, BIST and reset cells land in the downlink region by
connectivity, since the regions are not fences.

=========== =========== =========== ===========
Region      Area        Cells       Utilization
=========== =========== =========== ===========
west        27,390 um2  1,101 um2   4.0%
downlink    262,039 um2 134,714 um2 51.4%
uplink      342,733 um2 168,487 um2 49.2%
strip       102,051 um2 4,761 um2   4.7%
slots       5,226 um2   201 um2     3.9%
all         739,439 um2 309,264 um2 41.8%
=========== =========== =========== ===========

The picture ``top-02-placed.png`` shows the lanes as their abstracts (grey),
the frame buffer halves (dark grey) and the blocked band (pink), with the
top's cells coloured by unit.

Not run: scan insertion at the top, the clock tree, detailed routing, IR drop.
