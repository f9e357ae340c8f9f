.. ============================================================================
.. make-signoff-06.rst    lane-22 and top-27: one make signoff from a fresh clone
.. ============================================================================

lane-22 and top-27: one ``make signoff`` from a fresh clone
===========================================================

``make signoff THREADS=12`` ran in a fresh clone of 6b4833e with an empty
build folder, from 08:16 to 11:30 on 24 December. The lane was laid out at
12 threads, as lane-21 was, and came out the same up to its last ECO
round: the synthesized netlist and the databases of the route stage and of
both ECO rounds have the same MD5 sums as lane-21's. The last round
(``eco_pins``) now adds diodes (below), so its result is lane-22. The top
(top-27) was built at 6 threads beside the lane's sign-off.

Trials before the run
---------------------

Each trial ran the lane's last ECO round on lane-21's second round, in a
folder of its own at 12 threads, and the strict antenna check on the lane's
GDS alone.

=================== ==================================================================
Trial               Result
=================== ==================================================================
eco_pins, one       The nine gates within 5% of a limit got diodes and their nets were
reroute             routed again. Two nets came out at 404 and 328 in
                    ``check_antennas``; the strict check failed on those two
                    (405.0 and 328.4, 5 gate polygons) and passed the other seven and bank 1's
                    ``A_ADDR[6]``.
eco_pins, wires     The same diodes with the nets' wires kept: the ratios did not move,
kept                and the strict check failed on the binner gates as before (200.1
                    to 200.4). An earlier version that ran ``repair_antennas`` with a
                    5% margin instead found no violation on the global routes and was
                    stopped.
eco_pins, rounds    As the first, with up to two more rounds for gates still within
                    the margin: the second round cleared the two nets. Strict check
                    of the lane: 0 markers. This is the committed flow.
hand-off views      The new view step on top-26 with lane-21, in a folder of its own:
                    all seven views within 25 ps of top-26's sign-off at every output
                    (the old views failed at ``ul_valid`` hold, 0.94 ns, ``tdo`` hold,
                    28 ps, and the ``scan_out`` arcs, 2.289 ns). An intermediate
                    version that read the tables at the constraints' load without the
                    pin's own capacitance missed ``ul_data`` hold by up to 74 ps.
=================== ==================================================================

Steps
-----

::

  start 08:16
  lane-gds pass 08:47
  lane-views-final pass 09:57
  top-gds pass 10:21
  signoff-lane pass 10:31
  top-eco pass 10:37
  level-checks pass 10:38
  signoff-top pass 10:55
  netlist-sims pass 10:57
  handoff pass 11:01
  flat-timing pass 11:06
  strict-antenna FAIL 11:27
  handoff-check pass 11:27
  worst-paths pass 11:30

**SIGNOFF PASS roi_lane** (29 checks) and **SIGNOFF PASS roi_top** (30
checks). The run failed on one step, the strict antenna check.

Changes of this run
-------------------

- Lane ECO (``flow/common/eco_pins.tcl``): a diode beside every gate within
  5% of an antenna limit in ``check_antennas``, its net routed again, and up
  to two more rounds for gates still within the margin; a diode at bank 1's
  ``A_ADDR[6]`` (``pin_diodes.txt``). In this run nine gates got diodes in
  the first round, two nets came out at 404 and 328 and got diodes again in
  the second, and none was left within the margin.
- Hand-off views (``flow/common/handoff_timing.tcl``): outputs are timed from
  the netlist's latest and earliest paths, with an early view per mode and
  corner for min analysis (integration notes, section 6).
- ``tests/cases/worst_paths.tcl`` takes the report's path within 1e-5 ns of
  the searched slack, so the top's shift session from ``scan_en`` lists its
  endpoints.
- ``make signoff`` ends with ``make handoff-check`` and ``make worst-paths``.

Figures
-------

=================================== ====================== ======================
Figure                              lane-22                top-27
=================================== ====================== ======================
Setup, every mode (slow)            0 ns (a)               0 ns (a)
Hold, slow / typical / fast         +0.214 / +0.081 /      +0.074 / +0.021 /
                                    +0.017 ns (b)          +0.0015 ns (c)
Power                               87.96 mW               394.81 mW
Static drop (VDD)                   0.089%                 0.574%
``scan_en`` in shift                setup +15.797 ns,      setup +18.534 ns
                                    hold +0.500 ns         (u_lane3/scan_en),
                                                           hold +0.166 ns
Placed logic, buffers, clock tree   51,349                 15,536
Strict antenna check                0 markers              1 gate, 202.1 (d)
=================================== ====================== ======================

Over both levels (220,932 placed logic, buffer and clock cells), flat timing
gives hold +0.074 ns at the slow corner and +0.002 ns at the fast, setup 0
(a), and the insertion and skew are 4.488 and 0.414 ns at the slow corner,
2.089 and 0.325 ns at the fast.

(a) The lockup latches ahead of the chain-end latches borrow, so their data
pins read a slack of 0. (b) ``scan_out[1]``, from the falling edge. (c) fast
corner, every mode: ``u_frame_build/write_data[39]`` to the frame buffer's
second SRAM (``A_DIN[7]``); the same path's margin in top-26 was +0.017 ns at
the slow corner. (d) Gate polygons at (2463.93, 211.055 to 213.64) um in
``roi_top``, inside ``u_frame_buf/g_half[0].u_sram/u_macro``; 10 markers on
Metal3 to TopMetal2. Traced in the SRAM's layout to the gate of its
``A_DIN[7]`` input (135.45, 13.69 and 15.29 um in the macro).

The layout picture is ``runs/top-27-lanes.png``. ``make handoff-check``
passed in every view: the largest differences from
sign-off at the outputs were 20 ps at ``tdo`` setup (slow), 8 ps at
``ul_data``, 6 ps at ``ul_valid`` setup and 3 ps at its hold, and a spread
of 16 ps over the falling-edge ``scan_out`` arcs (slow). At the inputs the
views keep more setup and hold slack than sign-off, up to 0.287 ns
(``scan_in[35]``, shift, slow), as the integration notes say. On top-26 it had failed at ``ul_valid`` hold (0.94 ns),
``tdo`` hold (28 ps) and the ``scan_out`` arcs (2.289 ns).

Not done or not met
-------------------

- The strict antenna check fails at the top (d). It needs a diode at that
  pin (``u_frame_buf/g_half[0].u_sram/u_macro/A_DIN[7]``) in the top's ECO list (``flow/roi_top/eco_diodes.txt``) and a new
  top run; not done in this session.
- Top hold at the fast corner is +1.5 ps, inside the target but with no
  margin.
- No release run (``signoff run --release``) of this change.
