.. ============================================================================
.. top-12.rst    Top-11's routes with its misses mended in the ECO stage
.. ============================================================================

top-12: top-11's routes, delay cells and buffers for its misses
===============================================================

Top-12 is top-11's routed database (``build/roi_top/results``) taken again
through the top's ECO stage (``make top-eco`` at 14 threads, flow of
commit 0036a90) with three more entries in its lists:

- ``eco_hold.txt``: an sg13g2_dlygate4sd1_1 ahead of the frame buffer's
  g_half[0] A_ADDR[1] and A_ADDR[0] (top-11's hold misses, -0.133 and
  -0.011 ns at the slow corner);
- ``eco_buffers.txt`` (new, read by ``eco_edit.tcl``): an sg13g2_buf_4 below
  lane 2's bist_done pin driving the wire to the BIST controller, a clock
  sg13g2_buf_8 halfway along the TAP's leaf to u_tap/dr_shift[20], and an
  sg13g2_buf_8 beside place10977/A, the end of the antenna net net10977.

The stage's diode round routed to 0 violations as on top-11; the edits
touched 28 nets and removed 19 wires, and their detailed route reached 0
violations. Its own antenna check found one net, the input of the new
delay cell ahead of A_ADDR[1]. ``runs/top-12-routed.png`` is the flow's picture of
the routed top.

Sign-off of top-12, every check, ``--record`` (14 threads, 30 minutes),
func mode at the slow corner unless stated; top-11's figures in brackets:

=================================== ==========================================
Figure                              top-12 (top-11)
=================================== ==========================================
Verdict                             FAIL on stale pending rows only: 26 checks pass; antenna open
Setup WNS slow                      +0.576 ns (+0.576 ns)
Hold WNS slow / typ / fast          +0.052 / +0.044 / +0.004 ns (-0.133 / -0.062 / -0.034 ns)
Slew misses                         0, worst the frame buffer's A_DIN[4] 0.401 ns against 0.595 (2)
Clock-pin slew at typical           98.8 ps (195.0 ps)
Antenna nets                        1, u_frame_buf/net12415 at the new delay cell, ratio 279.8 (1, net10977)
Top register skew, slow             0.338 ns (0.338 ns)
Mean register clock arrival, slow   4.149 ns (4.149 ns)
Port registers off the mean         0.169 ns (0.169 ns)
Power, IR drop                      394.8 mW with the lanes' runs, 0.57% (the same)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
Flat setup, hold (with lane-19)     +0.088 ns, +0.020 ns at the fast corner (+0.088, -0.134 ns)
Flat insertion, skew, slow / fast   4.660 / 0.501 ns, 2.167 / 0.376 ns (the same)
=================================== ==========================================

Flat figures are from ``make flat-timing`` (``tests/cases/flat_timing.py``
and ``clock_insertion.py`` on sign-off's netlists and extraction of both
levels, 14 threads, 21 minutes), which passes every mode and corner; its
pending row is removed. Level checks (hold buffers 1.53% of cell area, four
chains of 759 flops) and netlist simulations (scan shift through every
chain, four-state reset, BIST through the TAP) pass on top-12 with lane-19.
The strict antenna check on top-12's GDS with the lanes (4 threads, 43
minutes) marks 14 gate polygons, worst 284.6 at the new delay cell; the
other 12 are top-11's inside the SRAMs.

Slack, electrical and clocks pass every item and failed only on their
pending rows from top-11, which are removed. The antenna check stays open
on one net: the delay cell was placed at the SRAM pin, so the long wire
from the repeater u_frame_buf/wire12416 now ends at its small input gate
on Metal3. A delay cell nearer the wire's driver, or a buf_8 ahead of it,
would leave the long wire on a larger gate; that was not run.
