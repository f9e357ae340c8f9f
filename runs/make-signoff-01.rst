.. ============================================================================
.. make-signoff-01.rst    First make signoff from an empty build folder
.. ============================================================================

make signoff from an empty build folder
=======================================

``make signoff THREADS=14`` was run on a new machine with an empty build
folder, the lane's stages at 14 threads, the top's build and the two
sign-off runs at 7 each. It stopped three times on tool faults. After each
fix the remaining steps were run again as make targets, which took every
finished stage by its content stamp. The table lists the steps.

============================= ======= ===========================================================
Step                          Result  Time and note
============================= ======= ===========================================================
lane-gds (first run)          pass    11:11 to 12:30, commit 3ddcc6a
lane-views-final (first run)  FAIL    12:52, the first ECO round's incremental route stopped with DRT-1231
lane-gds                      pass    13:21, taken by its stamps, commit d1fd7e5 (both rounds routed afresh)
lane-views-final              pass    13:21 to 15:17, both ECO rounds and the three views
signoff-lane                  FAIL    15:17 to 16:29; only its stale slack row failed (run lane-16)
top-gds                       stopped 15:17 to 16:46, the detailed route after 44 diodes stalled
top-eco (by hand)             pass    17:09 to 17:32, commit d234abb: no diode rounds, lane_data[147] routed again
signoff-top (by hand)         FAIL    17:33 to 18:06, antenna failed (no diodes), levels open (run top-08)
level-checks (by hand)        pass    17:35, lane and top
netlist-sims (by hand)        pass    17:36 to 17:54, scan shift, reset and BIST through the TAP
flat-timing (by hand)         FAIL    17:41 to 18:01, hold -0.017 ns at scan_out[35]; insertion and skew pass
strict-antenna (by hand)      FAIL    17:33 to 18:19 at 3 threads, 88 gate polygons over the limit, worst ratio 1496
============================= ======= ===========================================================

The lane's stages ran in 79 minutes to GDS: synthesis 4.6 minutes, global
placement 5.5, the tree 4.9, global route 6.6, detailed route with its
antenna rounds 51. Each ECO round took about an hour, most of it in the
fresh route and its three diode rounds. The top from synthesis to global
route took 27 minutes at 7 threads, its route without diodes 10.7 minutes
at 12, and its ECO stage 6 minutes at 14. The lane's sign-off took 72
minutes at 7 threads, DRC ending last.

Faults met, with the fix in the flow:

- DRT-1231 (a pin without an access point) in the first lane ECO round's
  incremental route, on three pins, also after the wires around them were
  removed (``runs/lane-16.rst``). Both rounds now route the lane afresh.
- A detailed route of the top that follows a round of antenna diodes
  stalls in its third iteration, one worker on one core for over 40
  minutes, at 7, 12 and 14 threads (``runs/top-08.rst``). The top's route
  and ECO stage now insert no diodes, so the top's antenna nets are open.
- OpenRCX stops with signal 11 on the routed top (as on top-06), now on
  ``lane_data[147]``, which the top's ECO stage routes again. The net
  differs from one route to the next, so a new route needs the search
  again.
- ``make signoff-top SIGNOFF_OUT=...`` renewed the top's synthesis stamp,
  since every command-line setting counted into the stamps, and started a
  new synthesis, which was stopped within a minute. Output folders and the
  record setting are now left out of the stamps.

Not yet done: one ``make signoff`` that runs through without a stop. The
lane's views are written again by every run, since ``lane-views-final``
has no file target.
