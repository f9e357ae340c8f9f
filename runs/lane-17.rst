.. ============================================================================
.. lane-17.rst    Third ECO round of the lane, a trial
.. ============================================================================

lane-17: a third ECO round on lane-16 (trial, not taken)
========================================================

Lane-16 signs off with four antenna nets on Metal2 and one slew miss. A
third ECO round (``make lane-eco3``, folder ``eco3``, flow of commit
bbcdcdd) was run on it at 6 threads, with the second round's settings and
its global routes repaired 20% below the antenna rule
(``ECO_ANTENNA_MARGIN=20``). Sign-off ran on it in a folder of its own
(``-D lane_results=eco3/results``, not recorded). The top stays on
lane-16.

1. Round
--------

The edit stage read sign-off's extraction of lane-16, buffered 62 more nets
that cross a bank pair, and repaired 11 slew violations (25 buffers). The
fresh route reached 0 violations. The antenna rounds went as follows.

============================== ===================== =====================
Figure                         lane-16 (second round) lane-17 (third round)
============================== ===================== =====================
Antenna nets after the route   19                    21
Diodes, round 1, 2, 3          40, 7, 7              36, 4, 1
Antenna nets left              4                     1
============================== ===================== =====================

The margin did not lower the count after the detailed route (21 against
19); the rounds then left one net instead of four.

2. Sign-off
-----------

============================== ===================== =====================
Figure                         lane-16               lane-17
============================== ===================== =====================
Setup WNS, slow                +0.084 ns             -0.120 ns (14 endpoints, u_sorter)
Slew misses                    1, 0.623 ns           1, 0.779 ns (the same pin)
Antenna nets                   4                     1 (u_binner/owner[15][0], 405.78)
DRC, LVS, routing              pass                  pass
============================== ===================== =====================

Each fresh route moves every net, so a further round trades one set of
misses for another. The round is not taken.

3. The slew miss
----------------

Bank 3's ``A_DIN[36]`` pin lies on the macro's south edge (y = 128.7 um),
and its driver ``place28165`` (sg13g2_buf_2) on the far side of the macro
(y = 535.2 um), so the net runs some 400 um over the bank. Each round
resized the driver on its estimate, and the fresh route then lengthened the
wire again. A buffer beside the pin, in the band south of the bank pair, is
the likely fix; it was not tried.

4. Diodes beside the pin
------------------------

In lane-16 the diodes of the four antenna nets stand 30 to 100 um from the
pins they serve, each straight above its pin (table_window[2] has 15 of
them 50 to 100 um north of ``u_readout/u_match/_12847_``). A trial on
lane-16's last antenna round moved one diode of each net onto its pin's
cell and let ``detailed_placement`` find the nearest free site (within 4
um), then routed the four nets again. The router joined the diodes to
other parts of each net: ``output8064/A`` still read 558.5 against 571.9,
and the route left 12 antenna nets, eight of them new channel nets on
Metal4. The trial was not taken into the flow.
