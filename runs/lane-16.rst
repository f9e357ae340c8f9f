.. ============================================================================
.. lane-16.rst    Lane rebuilt from an empty build folder by make signoff
.. ============================================================================

lane-16: the lane rebuilt by make signoff, both ECO rounds routed afresh
========================================================================

Lane-16 is the lane built by ``make signoff THREADS=14`` from an empty
build folder on a new machine, flow of commit d1fd7e5 (RTL of fd8ca6b).
The lane's stages ran at 14 threads. Its sign-off and the top's build then
ran side by side at 7 threads each.

1. First attempt
----------------

The first ``make signoff`` (commit 3ddcc6a, started 11:11) took the lane
to GDS in 79 minutes: synthesis 4.6 minutes, global placement 5.5, the tree
4.9, global route 6.6, detailed route with its antenna rounds 51 (0
violations, 4.294 m of wire). The first ECO round then stopped. Its edit
stage read the routed lane on sign-off's extraction at -3.228 ns
(TNS -119.77 ns, hold -0.037 ns at the slow corner), buffered 523 nets that
cross a bank pair and estimated +0.054 ns. Its incremental detailed route
stopped with DRT-1231 in all three sessions:

.. code-block:: text

   [ERROR DRT-1231] Pin u_ingest/merge_hit\[16\]$_DFF_P_/SCD does not have access point
   [ERROR DRT-1231] Pin u_sorter/_33645_/A1 does not have access point
   [ERROR DRT-1231] Pin u_binner/class_word\[15\]$_DFF_P_/SCD does not have access point

The second and third sessions had removed the wires of the 129 and 133
nets around the listed pins, as the round did on lane-14, with the same
result. The step failed 22 minutes after the lane's GDS, and with it every
later step that needs the lane's views. Since the incremental route had now failed on
two different lanes and six different pins, both rounds now route the
whole lane afresh, and each round is split into an edit target and a route
target, so that a stopped route resumes without a new edit (commit
d1fd7e5). ``make signoff`` was started again at 13:21 and took the routed
lane and the first round's edit by their stamps.

2. ECO rounds
-------------

The table gives each round's figures. The edit stage reads sign-off's
extraction of the database before it; its estimate after repair times the
touched nets on placement parasitics.

============================== ===================== =====================
Figure                         First round           Second round
============================== ===================== =====================
Setup, hold before (slow)      -3.228 ns, -0.037 ns  -0.930 ns, +0.112 ns
Setup TNS before (slow)        -119.77 ns            -8.51 ns
Hold before (fast)             -0.032 ns             +0.024 ns
Nets that cross a bank pair    523 buffered          346 buffered
Estimate after repair (slow)   +0.054 ns             +0.251 ns
Route                          fresh, 0 violations   fresh, 0 violations
Antenna nets, diode rounds     16, 2, 2, 2           19, 4, 4, 4
============================== ===================== =====================

The second round chose its nets by the wider rule of the eco3b trial
(under 1.5 ns of slack or over 0.15 pF) and repaired with margins of
0.25 ns and 25%. Its route has 4.491 m of wire and 73,639 fill cells.

3. Sign-off
-----------

Sign-off of lane-16, every check, ``--record`` (``make signoff-lane`` at
7 threads, 72 minutes), func mode at the slow corner unless stated:

=================================== ==========================================
Figure                              lane-16 (lane-15)
=================================== ==========================================
Verdict                             FAIL: 25 checks pass; antenna, electrical open; slack failed on its stale pending row only
Setup WNS slow / typ / fast         +0.084 / +0.765 / +0.902 ns (-0.152 / +0.765 / +0.902 ns)
Hold WNS slow / fast                +0.168 / +0.029 ns (+0.121 / +0.012 ns)
Slew misses slow / typ / fast       1 / 0 / 0, bank 3's A_DIN[36] 0.623 ns against 0.595 (14 / 1 / 0)
Capacitance misses                  0 (0)
Antenna nets                        4, ratios 571.9, 402.9, 356.1, 243.6 (1, 243.5)
Clock latency, register skew, slow  1.791 ns, 0.238 ns (1.768, 0.223 ns)
Clock-pin slew at typical           49.8 ps (49.9 ps)
Port registers off the mean         0.143 ns
Power (full-rate workload), IR drop 88.0 mW, 0.09% (87.6 mW, 0.10%)
Cell area, utilization              1.061 mm2, 57.0% of the core (1.048 mm2)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
=================================== ==========================================

Every setup and hold item of the slack check passed in every mode and
corner. The check failed only on its pending row (``nothing fails under
the pending row roi_lane:slack: remove the row``), which is now removed.
The all-bank BIST power run was not repeated on lane-16 (75.3 mW on
lane-15).

The remaining slew miss is bank 3's data pin A_DIN[36], 4.7% over its
limit. The four antenna nets are all on Metal2 at a single input pin, and
the router's diode rounds left their count at 4 in each round, so a diode
beside the pin does not clear them. The strict antenna check of
``tests/cases/strict_antenna.py`` (a diode counted only on the metal levels
that join it) on lane-16's GDS finds the same four nets (ratios 572.6,
403.8, 356.7 and 244.3) and three more (234.3, 225.3 and 211.7) that the
kit's deck passes; it took 26 minutes at 2 threads.

4. Open
-------

Left open: the slew miss and the four antenna nets. A third round routed
afresh would move every net again, and an incremental route has stopped
with DRT-1231 on every lane tried. The repair of these five pins needs a
route that keeps the other wires. Not run on lane-16 yet: the all-bank
BIST power run, the level checks and the netlist simulations (the last
two are steps of ``make signoff`` after the top).
