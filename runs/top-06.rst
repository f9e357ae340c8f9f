.. ============================================================================
.. top-06.rst    Top rebuilt on the lane of lane-14
.. ============================================================================

top-06: the top on lane-14
==========================

The top was built again from synthesis in ``build/top_v6`` on the lane of
lane-14: its LEF and timing views written from the routed lane before its
ECO round (``views_pre``, with the drivers of the stage's SDC still on the
ports, so the lane's clock tree path read 1.655 to 1.849 ns at the slow
corner against 1.599 to 1.784 ns in the final views), and its GDS after
the round. Changes in the flow since top-05:

- Rows cut 4.8 um back from the frame buffer macros (``rows.tcl``), for the
  NBL and NW markers of top-05's DRC.
- Clock: the tree builder's clones of a tap buffer get a driver of their
  own behind the tap's delay cells (``clock_balance.tcl``), and roots over
  the fanout limit are split (``clock_fanout.tcl``, two roots of 16).
- Trial builds from top-05's placement (``build/top_05/flowtrial``) found
  the cause of top-05's electrical misses: the platform gives Metal5
  0.086 fF/um against about 0.21 in sign-off's extraction at the slow
  corner, and nets of 2 to 4 mm carried 2.1 times the load that global
  routing estimated; and the first clone handling had put the whole trunk
  behind the west cluster's delay cells.
- Global route: the band's Metal2 to Metal5 are timed with capacitance
  fitted to sign-off's extraction (``pre_route.tcl``), and a hook repairs
  slew and capacitance with 30% margin and hold on the global routes
  (``post_grt.tcl``). These two hooks were still being changed while the
  run went on: the run used the versions of about 01:20, which repaired
  design, then hold, then design again; the committed versions are later.

Figures from the flow's own sessions (slow corner, 5% derates, the flow's
SDC, in which scan_en is timed at the functional period):

=================================== ==========================================
Step                                Figure
=================================== ==========================================
Tree: lanes' pins, lane tree path   1.982 ns, 1.752 ns: lane registers at 3.734 ns (5.13 in top-05)
Cluster delay cells                 west 6, memories 5, down1 4, down2 3, up1 4, up2 4
After the tree's repair             setup -1.295 ns at u_lane3/scan_en; 678 hold buffers
Global route                        no overflow; setup -0.78 ns, hold +0.03 ns
Detailed route                      0 violations, five antenna rounds
=================================== ==========================================

The flow's final report and sign-off's extraction both stopped with
signal 11 inside OpenRCX (``rcx::Wire::getNet`` from
``Track::buildDgContext``, at 47% of the wires). Removing the supply
wires, or those of the strip x 3024 to 3118 um, y 300 to 400 um of the
corridor, let it finish, and so did removing the wire of either
``net13420`` (lane 2's scan_in[0], a 2.8 mm route along the corridor on
Metal5) or ``net13589`` (tbl_data[33]) alone. The top's ECO stage now
routes nets named in ``TOP_ECO_REROUTE`` again, and routes every net an
edit leaves without wires; it ran on top-06 with ``net13420``.

The ECO stage (``eco.tcl`` with ``eco_edit.tcl``; ``build/roi_top/eco``)
routed ``net13420`` again, after which both extractions ran. Sign-off of
that first pass (kept in ``build/roi_top/eco_first``) passed every check
but hold: -0.090 ns at the fast corner and -0.027 ns at typical, on two
scan paths from the west cluster (its registers at 1.50 ns at the fast
corner) into the frame builder's store (1.98 ns), and on lane 0's
out_ready. The west cluster's six dlygate4sd3 cells were sized at the slow
corner. A second pass from the routed top added a delay cell ahead of each
of the three pins (``eco_hold.txt``), 7 nets routed again.

Sign-off of the second pass, every check, ``--record``:

=================================== ==========================================
Figure                              top-06 (top-05 on lane-13)
=================================== ==========================================
Verdict                             OPEN: 29 checks pass, levels waits on the lane
Setup WNS slow / fast               +0.171 / +2.909 ns (-0.029 ns slow)
Hold WNS slow / fast                +0.072 / +0.018 ns (-0.006 / -0.022 ns)
Slew, capacitance, fanout misses    0, 0, 0 (34, 30, 2)
Port registers off the mean         0.393 ns at most (2.659 ns)
Mean register clock arrival, slow   4.269 ns (5.128 ns)
Register skew, slow                 0.770 ns
Clock-pin slew at typical           102.7 ps
Power, IR drop                      392.6 mW with the lanes' runs, 0.57%
DRC, LVS, routing                   pass, pass, 0 violations
=================================== ==========================================

The DRC ran with the lanes as black boxes, passed in their own run, and
without the kit's extra rules, as at a release of a design this size.
