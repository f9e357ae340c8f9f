.. ============================================================================
.. top-10.rst    Top-09's routes with a smaller west clock delay cell
.. ============================================================================

top-10: top-09's routes, one dlygate4sd1 ahead of the west cluster
==================================================================

Top-10 repeats top-09's ECO stage on the same routed database, with one
clock delay cell (sg13g2_dlygate4sd1_1) ahead of the west cluster's tap
buffer (``eco_clock.txt``, commit 332474d). The stage's diode round ahead
of the edits came out as in top-09 (14 antenna nets, 28 diodes, 49
violations to 0), and the edits' route reached 0 violations with four
antenna nets. ``runs/top-10-routed.png`` is the flow's picture of the
routed top, the four lanes as their abstracts along the north edge.

Sign-off of top-10, every check, ``--record`` (``make signoff-top`` at 10
threads, 26 minutes), func mode at the slow corner unless stated; flat
figures from ``tests/cases`` with lane-16:

=================================== ==========================================
Figure                              top-10 (top-09)
=================================== ==========================================
Verdict                             OPEN: 28 checks pass; antenna, levels open
Setup WNS slow                      +0.920 ns (+0.920 ns)
Hold WNS slow / fast                +0.145 / +0.011 ns (+0.145 / +0.010 ns)
Antenna nets                        4, ratios 272 to 939 (the same nets)
Top register skew, slow             0.274 ns (0.518 ns)
Mean register clock arrival, slow   4.081 ns
Port registers off the mean         0.100 ns at the fast corner (0.229 ns)
Power, IR drop                      394.3 mW with the lanes' runs, 0.58% (the same)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
Flat insertion, skew, slow          4.531 ns, 0.443 ns (4.531, 0.628 ns)
Flat insertion, skew, fast          2.104 ns, 0.331 ns (2.104, 0.428 ns)
Flat setup, hold                    +0.084 ns, +0.029 ns (the same)
=================================== ==========================================

Every flat figure now meets its limit in every mode, and the skew over
both levels is 0.443 ns against 0.6. The four antenna nets are those of
top-09. Three of them (two into the placer's buffers, one into the frame
buffer's A_ADDR[6]) were not among the route stage's 14 and came with the
diode round or the edits' route, which were not told apart. The fourth is
the input of the hold delay cell ahead of lane 0's out_ready.

A trial on a copy of top-10's routed database removed the wires of the
four antenna nets, routed them again globally with jumpers allowed
(``repair_antennas -jumper_only``, which found two violations on the
global routes and inserted none), and routed them in detail at 4
threads. The router stopped with DRT-0206 (a connectivity error) on the
frame buffer's net12915, with 241 violations left, so the trial gave
nothing to take into the flow.
