.. ============================================================================
.. lane-18.rst    Buffer beside bank 3's A_DIN[36], a trial
.. ============================================================================

lane-18: a buffer beside the slew pin, routed incrementally (trial)
===================================================================

Lane-16's one slew miss is bank 3's ``A_DIN[36]`` (0.623 ns against 0.595
at the slow corner). Its driver ``place28165`` (sg13g2_buf_2) stands on the
far side of the bank, some 400 um from the pin on the macro's south edge.
A trial script (not in the flow) took lane-16's final database, put an
sg13g2_buf_4 ahead of the pin with ``insert_buffer`` at (1113.1, 118.0)
um, legalized it, removed the wires of the two nets and routed them again
at 8 threads, keeping every other wire. Sign-off then ran its parasitics,
electrical, antenna and slack checks on it (``-D lane_results=slewtrial``).

The legalizer placed the buffer at (1113.1, 49.1) um, straight below the
pin in the output band. The detailed route took 12.6 minutes and reached
0 violations; pin access passed, with no DRT-1231.

============================== ===================== =====================
Figure                         lane-16               trial
============================== ===================== =====================
Setup, hold WNS (slow, fast)   +0.084, +0.029 ns     +0.088, +0.029 ns
Slew misses, slow              1, A_DIN[36] 0.623 ns 0 (worst A_ADDR[0], 0.553 ns)
Capacitance misses             0                     0
Antenna nets                   4                     5 (the buffer's input, ratio 201.64)
============================== ===================== =====================

The buffer clears the slew miss without moving the slack. Its input now
ends the 400 um wire and breaks the antenna rule by a hair on Metal3; an
sg13g2_buf_8, whose input gate is 2.3 times larger, would read about 87.
The next lane repair can be such a stage with an incremental route, which
also needs a new top on the lane's new views.

As a stage
----------

``make lane-eco-pins`` (``flow/common/eco_pins.tcl`` with
``flow/roi_lane/pin_buffers.txt``, 8 threads) now makes the same edit with
an sg13g2_buf_8 on lane-16's database and finishes it to GDS in
``build/roi_lane/eco_pins``. The buffer was legalized 68.9 um from its
requested place, as in the trial, and the route reached 0 violations in
about 15 minutes. Sign-off's parasitics, electrical, antenna and slack
checks on it (``-D lane_results=eco_pins/results``):

============================== ==========================================
Figure                         eco_pins (lane-16)
============================== ==========================================
Setup, hold WNS (slow, fast)   +0.088, +0.029 ns (+0.084, +0.029 ns)
Slew misses, slow              0, worst A_ADDR[0] 0.553 ns (1, 0.623 ns)
Capacitance, fanout misses     0, 0 (0, 0)
Antenna nets                   lane-16's four, no new one (4)
============================== ==========================================

Its electrical check failed only on the pending row of the slew miss,
which nothing fails under any more. The lane's full sign-off, its views
and a top built on them were not run; until then ``LANE_FINAL`` stays the
second round.
