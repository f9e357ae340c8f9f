.. ============================================================================
.. lane-15.rst    Lane after its second ECO round, routed afresh
.. ============================================================================

lane-15: the second ECO round of lane-14, routed afresh
=======================================================

Lane-15 is the placement of lane-14 after its second ECO round
(``make lane-eco2`` steps, ``build/roi_lane/eco2``), from the flow of
commit 0bf42fd. The round's edit stage had run in the last session on
sign-off's extraction of lane-14: it read setup -0.327 ns and hold
+0.152 ns at the slow corner, matching sign-off, buffered 30 more nets
that cross a bank pair (a buf_8 beside the driver, a buf_4 at the far
channel mouth), and repaired to setup +0.079 ns and hold +0.056 ns at the
fast corner in its own estimate (``eco_spef_repaired.rpt``).

Routing the edited database:

- Incremental detailed route (untouched nets keep their wires): every
  session stopped with DRT-1231, a pin without an access point, in the
  first optimization pass: u_readout/u_match/pending[7][53]/SCD,
  u_banks/rd_data[192]/SCD, and u_out/_189_/A1 twice. Removing the wires
  of every net with a pin within 10 um of the listed pins (135 nets) before
  the next session did not help; the stage lists such pins and stops
  (``eco_free_pins.txt``), as before.
- Fresh route (``ECO_ROUTE_FRESH=1``: every signal and clock wire removed,
  global route, antenna repair on the global routes (224 violations, then
  0), detailed route): 0 violations after 27 minutes at 8 threads, wire
  length 4.365 m. Three diode rounds took the antenna nets from 25 to 3,
  2 and 1. The Makefile now routes the second round this way.

While the route session ran, its script (``eco_spef.tcl``) was edited in
its comments; OpenROAD reads the script as it goes, and the session's last
line failed (``invalid command name "tennas.log"``) after it had written
``6_1_fill.odb`` and ``6_1_fill.sdc``. A separate session on the written
database found 74,616 fill cells, no unconnected supply pin and a legal
placement (``check_placement``); the finishing steps (report, GDS) then
ran as usual.

Sign-off of lane-15, every check, ``--record`` (func mode, slow corner
unless stated):

=================================== ==========================================
Figure                              lane-15 (lane-14)
=================================== ==========================================
Verdict                             OPEN: 25 checks pass; antenna, slack, electrical open
Setup WNS slow / typ / fast         -0.152 / +0.765 / +0.902 ns (-0.327 ns slow)
Setup misses, slow                  16 of 14,970 endpoints, 0.94 ns in all (20, 2.58 ns)
Hold WNS slow / fast                +0.121 / +0.012 ns (+0.158 / +0.017 ns)
Slew misses slow / typ / fast       14 / 1 / 0, bank 1's and bank 3's A_DIN (21 / 12 / 2)
Capacitance misses                  0 (1)
Antenna nets                        1: table_window[2] on Metal2, ratio 243.5 (16)
Clock latency, register skew, slow  1.768 ns, 0.223 ns (1.725, 0.188 ns)
Clock-pin slew at typical           49.9 ps (47.6 ps)
Power (full-rate workload), IR drop 87.6 mW, 0.10% (87.4 mW, 0.10%)
Power, all-bank BIST run            75.3 mW (``--only power -D power_run=bist_traffic``)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
=================================== ==========================================

The setup misses are no longer the crossing paths. The worst,
u_readout/data_bank[1] to u_readout/decoded[1][13], runs through five
placer buf_1 on the bank-select net (0.74 ns for the first with 121 fF)
and a SECDED xnor2_1 that drives 107 fF to a mux2 (1.13 ns); the others
are the sorter's ``inserting`` to entry 15 (-0.065 ns). A fresh route
moves every net, so the edit stage's estimate (+0.079 ns) is not kept:
the edit times only the nets it touches on placement, and the rest on
the extraction of the route before.

Trial of a third round (``build/roi_lane/eco3``, by hand, not in the
Makefile): the edit stage on lane-15's sign-off extraction read setup
-0.152 ns, as sign-off, buffered 18 more crossing nets and repaired to
+0.192 ns with wider margins (``ECO_SETUP_MARGIN=0.25``,
``ECO_SLEW_MARGIN=25``, ``ECO_CAP_MARGIN=25``); a fresh route (0
violations; diode rounds 31, 8, 4) and a sign-off run of only the slack,
electrical and antenna checks (``--only``, so no sign-off) then read setup
-0.695 ns on 18 endpoints, 2 slew misses and 3 antenna nets. The worst
path starts at u_banks/rd_data[132], whose scan flop (sdfrbpq_1) now
drives 202 fF with 1.27 ns of slew into a placer buf_1 with 234 fF: a net
that the edit timed on its old route, which the fresh route moved. A round
that routes afresh therefore does not converge on this lane; the repair
needs either a route that keeps untouched wires (the incremental route,
now stopped by DRT-1231) or crossing nets that are strong enough on any
route (every net that crosses a bank pair driven by a buf_8, not only
those that were slow on the last extraction). The trial was not adopted.

A second trial (``build/roi_lane/eco3b``, by hand) chose the crossing nets
by a wider rule, every net that crosses a bank pair with less than 1.5 ns
of slack or more than 0.15 pF on lane-15's extraction
(``ECO_CROSSING_SLACK``, ``ECO_CROSSING_CAP``): 334 more nets got a buf_8
at the driver and a buf_4 at the far channel mouth, with the same wider
repair margins. Its estimate read +0.218 ns. The fresh route reached 0
violations (diode rounds 36, 6, 2, 1), and a sign-off run of only the
slack, electrical and antenna checks (``--only``, so no sign-off) read
setup -0.032 ns on one endpoint (u_sorter/compare_key[8] to
g_entry[13].less_next), hold +0.037 ns, one slew miss (bank 1's A_DIN[4],
0.618 ns against 0.595) and one antenna net (u_binner/net27046 on Metal2,
ratio 352.9). Strong drivers on every crossing net make the route's
choices matter far less. A small repair of this database on its own
extraction, routed incrementally (``build/roi_lane/eco4``: 41 nets
touched), was started at the end of the session; it is not in the
Makefile, and neither trial has a full sign-off run.
