.. ============================================================================
.. top-05.rst    Top with the TopMetal2 straps and its own clock tree
.. ============================================================================

top-05: new supply grid and clock tree
=======================================

The top was built again from synthesis (flow of commit ac43f73, RTL of
fd8ca6b) with the timing views and abstract of the lane of lane-12, each
view written in a session of its own corner, and routed to GDS.

Supply grid
-----------

The drop of run top-04 (14.7%) came from the grid, not the taps: sign-off's
drop analysis reads the lanes as abstracts whose TopMetal1 pins carry no
current, so the top's current had to cross each lane east-west on narrow
TopMetal2 pairs fed from six 10 um taps. The new grid (``pdn.tcl``,
``topmetal2.tcl``, ``taps.tcl``) runs a 22 um TopMetal2 strap over each
full-height supply pin of each lane, from the band's buses to the north
edge, and 28 um bars of both rails across the band; VDD straps reach the
lower bus by TopMetal1 jumpers under the upper one. South taps are 300 um
fingers to the buses, north taps the strap ends within 300 um of each tap
point. ``flow/roi_top/ir_estimate.tcl``, an estimate with each lane at its
sign-off power (97.6 mW) and the top's cells sharing 42.7 mW by area, read::

    grid                         VDD      VSS
    top-04 (at floorplan)        14.30%   15.89%   (sign-off read 14.71% and 16.06%)
    top-05 (at floorplan)         0.60%    0.57%   (lanes' power alone)
    top-05 (routed, final)        0.63%    0.60%

Clock tree
----------

The trunk and a mirrored H-tree to the four lane pins are the flow's own
(``clock_tree.tcl``), with a buf_16 every 450 um. The top's 3,021 other
clock sinks form six clusters with their own taps; the tree builder makes
each cluster's tree, and ``clock_balance.tcl`` put 4 to 7 delay cells ahead
of each tap to bring its mean arrival to that of the lanes' registers (the
lane pins' arrival plus the lane view's clock tree path, 2.661 ns). At the
tree, with placement parasitics at the slow corner::

    lane pins                      2.045 ns (the four within 15 ps)
    lanes' registers (target)      4.706 ns
    clusters after balancing       4.675 to 4.815 ns (west 4.815, memories 4.750,
                                   down1 4.699, down2 4.722, up1 4.751, up2 4.675)

Global routing ended without overflow; detailed routing with no violation
and no antenna violation.

Sign-off of the routed top
--------------------------

The trunk's and H-tree's buffers shared their names with their output nets,
which a Verilog netlist cannot hold, so sign-off could not read the routed
top at first. ``make top-eco`` (``flow/common/eco.tcl`` with
``flow/roi_top/eco_edit.tcl`` and no repair) renames the 34 such nets and
removes 60 vias of the other rail from the south tap fingers; it touches no
signal's wires. The clock tree script now names its buffers ``*_buf_N``.

A first sign-off, on the routed top with the names mended but not the vias,
found one VDD-VSS short: a via that the second pdngen pass made between a
VSS TopMetal1 stripe and a VSS bar inside a VDD finger, which ``taps.tcl``
did not clear (now ``tap_clearance.tcl``). The figures below are of the
final stage: ``signoff run signoff/roi_top.toml`` with every check but DRC,
with the lane of lane-13, then power, drop, LVS and levels again once
lane-13 had signed off the merged lane.

======================= ========================= ===========================
Figure                  top-04                    top-05
======================= ========================= ===========================
Setup WNS, slow         -0.546 ns (34 endpoints)  -0.029 ns (7 endpoints)
Hold WNS                -0.50 ns (215 endpoints)  -0.022 ns, fast (7); -0.006 ns, slow (2)
Output hold, scan_out   -0.309 ns                 passes
Routing                 8 shorts to the lanes     passes
Macros                  LEF mismatch              passes
Static drop             14.7% / 16.1%             0.64% / 0.61% at 437 mW
Port skew               1.105 ns (7 of 92)        2.659 ns (1 of 92: scan_lockup_5)
Slew, capacitance       28 and 35 misses          34 and 30 misses
Fanout                  tck root, 16              two cluster roots, 16
======================= ========================= ===========================

``scan_lockup_5`` ends the top's last chain on the BIST engine's gated
clock, whose clone the flow made ahead of the cluster's balancing delay.
Equivalence, RTL proof, structure, crossings, gate-level bench (24 of 24),
mutants (30 of 30, control 17 of 20), coverage, power (42.7 mW for the
top's own cells), grid, placement, antenna, parasitics and the timing
set-up checks passed.

A repair that was not kept
--------------------------

``eco.tcl`` with repair (repair_design on placement parasitics, since
repair on the global routes stopped with RSZ-0074, and no timing repair,
which stopped the incremental router with GRT-0703) added 29 buffers, but
the incremental router left a new net without guides (DRT-0222), so the
top was routed again in full. That route took the clock nets off Metal4 and
above, which ``pre_route.tcl`` sets only in the flow's own route stage:
sign-off then read setup -1.964 ns (402 endpoints) and hold -1.622 ns (410),
with 29 slew and 27 capacitance misses left. The stage now makes no repair
on the top.

Own checks
----------

``tests/cases/level_checks.py`` on the final top::

    standard cells                19678 cells       400017 um2
    hold buffers                    127 cells         2074 um2   0.52 % of cell area (limit 10 %)
    chains                            4 of 759 flops, 5 lockup latches, spread 0.00 % (limit 2 %)
    region        placeable um2    cells um2  util %
    west                  27390        10426    38.1
    downlink             262576       168823    64.3
    uplink               343404       210363    61.3

The picture ``top-05-routed.png`` is the routed top with the lanes as
their abstracts: the TopMetal2 straps over the lanes, the bars and tap
fingers in the band, and the north taps at the strap ends.
