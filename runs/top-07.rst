.. ============================================================================
.. top-07.rst    Top-06 with the west clock cluster delayed, on lane-15
.. ============================================================================

top-07: the routed top of top-06 with one more clock delay cell
===============================================================

Top-07 is the routed database of top-06 through the top's ECO stage again
(``eco.tcl`` with ``eco_edit.tcl``, ``build/roi_top/eco``; flow of commit
0bf42fd), with the lane of lane-15: its GDS is merged into the top's, and
sign-off reads its timing views, written from the routed lane one corner
a session (``build/roi_lane/views``; the LEF is the same as lane-14's).

Cause. In the flat run of top-06 with lane-14 the clock skew over both
levels was 0.776 ns at the slow corner. All of it lay among the top's own
registers: the west cluster (u_reset's synchronizer, the frame builder's
lane 0 ready flop and scan lockup latches 1 to 3) reached its clock pins at
3.70 ns, 0.43 ns before the next register (u_uplink/header_part[2] at
4.13 ns), while every lane register lay within 4.18 to 4.41 ns. The west
cluster hangs directly on the trunk behind six dlygate4sd3 cells, sized on
placement parasitics. In top-06's extraction each of them gives 0.60 ns at
the slow corner and 0.26 ns at the fast one, the same ratio as the path
through the H-tree (4.27 to 1.90 ns), so one more such cell moves the
cluster into the others' arrivals at both corners.

Edit. ``flow/roi_top/eco_clock.txt`` puts one sg13g2_dlygate4sd3_1 ahead
of the cluster's tap buffer (``clk_tap_west_buf_1/A``); the new net is a
clock net and is routed on Metal4 and above. The stage also makes the edits
of top-06 again (``net13420`` routed again, the three hold delay cells of
``eco_hold.txt``). Hold and setup of the west cluster's own paths were read
before the edit in a session on top-06's sign-off extraction: the worst
hold into the cluster was +0.48 ns at the fast corner (0.26 ns is taken),
and its scan outputs kept +4.34 ns of setup at the slow corner.

Figures (sign-off, every check, ``--record``, func mode at the slow corner
unless stated; flat figures from ``tests/cases``):

=================================== ==========================================
Figure                              top-07 (top-06)
=================================== ==========================================
Verdict                             OPEN: 29 checks pass, levels waits on the lane
Setup WNS slow / fast               +0.172 / +2.954 ns (+0.171 / +2.909 ns)
Hold WNS slow / fast                +0.072 / +0.012 ns (+0.072 / +0.018 ns)
Top register skew, slow / fast      0.381 / 0.204 ns (0.770 / 0.468 ns)
Earliest, latest top register, slow header_part[2] 4.105 ns, scan_lockup_1 4.486 ns
Flat skew over both levels          0.341 / 0.266 ns (0.776 / 0.468 ns)
Flat insertion, slow                4.668 ns (4.698 ns)
Mean register clock arrival, slow   4.241 ns (4.269 ns)
Port registers off the mean         0.245 ns at most (0.393 ns)
Clock-pin slew at typical           102.7 ps (102.7 ps)
Slew, capacitance, fanout misses    0, 0, 0 (0, 0, 0)
Power, IR drop                      393.1 mW with the lanes' runs, 0.57% (392.6 mW, 0.57%)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
=================================== ==========================================

In the flat run (mean of early and late arrival, slow corner) the top's
registers lie within 4.105 ns (u_uplink/header_part[2]) and 4.446 ns (the
frame buffer's read_data[38]), and the lanes' within 4.165 and 4.431 ns.
In sign-off's own figure (late arrival) the west cluster is now the latest
top sink, scan_lockup_1 at 4.486 ns: one delay cell is slightly more than
the cluster needed, and a smaller one would centre it. Hold at the fast
corner, +0.012 ns, is on a lane input straight from a port
(u_lane1/link_data[25] from link4_data[25]; +0.020 ns on lane 1's
link_data[64] with lane-14's views). The flat run's worst hold,
+0.012 ns, is inside lane 3 (its BIST address register to bank 3's
A_BIST_ADDR[3], the lane's own worst), and its earlier scan-port miss
(-0.029 ns at scan_out[33]) is gone with the later lockup latches.
