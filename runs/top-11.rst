.. ============================================================================
.. top-11.rst    The top rebuilt on lane-19's views by make signoff
.. ============================================================================

top-11: the top rebuilt on lane-19
==================================

Top-11 is the top rebuilt from synthesis on the views of lane-19, inside
``make signoff`` (``runs/make-signoff-02.rst``), at 7 threads, flow of
commit 3c33bd7. Lane-19's views differ from lane-16's by up to 4 ps in
their arcs, and the top's global route then ended with 17 overflows in four
gcells of the uplink band between the frame buffer's SRAMs and the lanes
(x 2333 to 2455 um, y 237 to 382 um), one track over 20 in each. A region
adjustment in ``pre_route.tcl`` can only take capacity away: a smaller one
wrapped Metal5's count (GRT-0113, ``Underflow in reduce``, 1,413% of
derated resources), and the run was stopped. With Metal3 and Metal5
derated at 0.45 and 0.10 in place of 0.50 and 0.15 over the whole top, the
global route ended with 0 overflows. The detailed route reached 0
violations; OpenRCX ran through (the extraction search found no net); the
ECO stage's diode round and edits left one antenna net in its own check.
``runs/top-11-routed.png`` is the flow's picture of the routed top.

Sign-off of top-11, every check, ``--record`` (14 threads, 32 minutes),
func mode at the slow corner unless stated; flat figures from
``tests/cases`` with lane-19; top-10's in brackets:

=================================== ==========================================
Figure                              top-11 (top-10)
=================================== ==========================================
Verdict                             FAIL: 25 checks pass; slack, clocks, electrical, levels failed; antenna open
Setup WNS slow                      +0.576 ns (+0.920 ns)
Hold WNS slow / typ / fast          -0.133 / -0.062 / -0.034 ns (+0.145 / -- / +0.011 ns)
Slew misses, slow                   2 pins (lane_bist_done[2] at u_bist/place11351/A, 2.591 ns against 2.507) (0)
Clock-pin slew at typical           195.0 ps at u_tap/dr_shift[20] (limit 150) (102.6 ps)
Antenna nets                        1, net10977 at place10977/A, ratio 330.8 (4, 272 to 939)
Top register skew, slow             0.338 ns (0.274 ns)
Mean register clock arrival, slow   4.149 ns (4.081 ns)
Port registers off the mean         0.169 ns (0.100 ns)
Power, IR drop                      394.8 mW with the lanes' runs, 0.57% (394.3 mW, 0.58%)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
Flat insertion, skew, slow          4.660 ns, 0.501 ns (4.531, 0.443 ns)
Flat insertion, skew, fast          2.167 ns, 0.376 ns (2.104, 0.331 ns)
Flat setup, hold                    +0.088 ns, -0.134 ns (+0.084, +0.029 ns)
Hold buffers, chains                1.53% of cell area; 4 chains of 759 flops (1.42%, the same)
=================================== ==========================================

The levels check failed only on its pending row, since lane-19 passes; the
row is removed. The misses:

- Hold into the frame buffer's first half: u_frame_build/write_address[1]
  to A_ADDR[1], -0.133 ns at the slow corner (the SRAM's hold time there
  is 0.789 ns, and its clock arrives 0.18 ns after the register's), and
  A_ADDR[0] at -0.011 ns; -0.034 ns at the fast corner. Flat timing shows
  the same path (-0.134 ns).
- Slew: lane 2's bist_done output drives 700 um of wire to the BIST
  controller (``lane_bist_done[2]``), 2.591 ns at the slow corner.
- Clock slew: the TAP's tree leaf clknet_4_4__leaf_tck at (250.6, 51.1) um
  reaches u_tap/dr_shift[20] 1.24 mm east, 195 ps at the typical corner.
- Antenna: net10977, 600 um of Metal3 from place10978 to place10977/A (a
  buf_4), ratio 330.8.

The strict antenna check (``tests/cases/strict_antenna.py``, 4 threads, 39
minutes) marks 15 gate polygons on the GDS with the lanes, 31 on top-10:
net10977's buf_4 (331.4), four gates inside the frame buffer's SRAMs (236.4,
222.2, 205.6) and lane-19's three inside banks 0 and 1 (234.3, 225.3,
211.7). Netlist simulations (scan shift through every chain, four-state
reset, BIST through the TAP) pass on lane-19 and top-11.

Each miss has a fix in the top's ECO stage lists: two delay cells ahead of
the frame buffer's A_ADDR[1] and A_ADDR[0] (``eco_hold.txt``), and in a new
list of buffers at given places (``eco_buffers.txt``) a buf_4 below lane
2's bist_done pin, a clock buf_8 halfway along the TAP's leaf and a buf_8
beside place10977/A. Their run is top-12.
