.. ============================================================================
.. top-08.rst    Top rebuilt on lane-16 by make signoff
.. ============================================================================

top-08: the top rebuilt on lane-16
==================================

Top-08 is the top built by ``make signoff`` from an empty build folder,
on the views of lane-16 (``build/roi_lane/views``, written from the routed
lane one corner a session). Synthesis to global route ran inside
``make signoff`` at 7 threads (15:17 to 15:44). The route and ECO stages
were then changed twice, as below, and run as ``make top-eco`` at 14
threads (flow of commit d234abb).

1. Detailed route stall
-----------------------

The detailed route reached 0 violations, and the route stage's antenna
round inserted 44 diodes. The detailed route that followed reached 72
violations after its second iteration and then stopped making progress in
its third (``Start 3rd guides tiles iteration``): one worker on one core
for over 40 minutes, its memory at 6.2 GB, inside

.. code-block:: text

   drt::FlexGCWorker::Impl::initNet_pins_polygonCorners_helper(drt::gcNet*, drt::gcPin*)
   drt::FlexDRWorker::init(drt::frDesign const*)
   drt::FlexDR::guideTilesFlow(...)

A copy routed at 12 threads stopped at the same point (72 violations,
6.7 GB). The top's route stage now leaves antenna diodes out
(``SKIP_ANTENNA_REPAIR_POST_DRT=1``): at 12 threads it took 10.7 minutes,
with 0 violations and 27 antenna nets. The top's ECO stage met the same
stall after its own round of 45 diodes (at 14 threads), so it now inserts
no diodes either (``TOP_ECO_ANTENNA_ROUNDS = 0``). The cause inside the
router was not found. Top-04 to top-07 were routed with the diode rounds.

2. Extraction crash
-------------------

The flow's final report stopped in OpenRCX with signal 11 at 47% of the
wires (``rcx::Wire::getNet`` from ``rcx::Track::buildDgContext``), as on
top-06, where ``net13420`` was the net whose wire had to go. That name
does not exist in top-08. Removing the wires of half of the 19,775 routed
nets at a time, 18 extraction runs of about 15 seconds each found one net,
``lane_data[147]``, whose removal alone lets the extraction finish. The
ECO stage routes it again (``TOP_ECO_REROUTE``), after which the flow's
and sign-off's extraction ran. Make took the ``6_final.odb`` that the
failed report had already written, as it had for top-06.

3. ECO stage
------------

The stage made top-07's edits on the new routes: ``lane_data[147]``
routed again, the three hold delay cells of ``eco_hold.txt`` and the west
cluster's clock delay cell of ``eco_clock.txt``. At the tree, the
cluster's own balancing had given it 7 delay cells (6 in top-06). Its
route reached 0 violations, with 28 antenna nets.

4. Sign-off
-----------

Sign-off of top-08, every check, ``--record`` (``make signoff-top`` at 12
threads, 33 minutes), func mode at the slow corner unless stated; flat
figures from ``tests/cases``:

=================================== ==========================================
Figure                              top-08 (top-07)
=================================== ==========================================
Verdict                             FAIL: 28 checks pass; antenna failed, levels open
Setup WNS slow / fast               +0.949 / +2.918 ns (+0.172 / +2.954 ns)
Hold WNS slow / fast                +0.127 / +0.003 ns (+0.072 / +0.012 ns)
Antenna nets                        28, ratios 210 to 1495 (0)
Top register skew, slow             0.551 ns (0.381 ns)
Mean register clock arrival, slow   4.047 ns (4.241 ns)
Port registers off the mean         0.447 ns, scan_lockup_1 at 4.494 ns (0.245 ns)
Clock-pin slew at typical           101.7 ps (102.7 ps)
Slew, capacitance misses            0, 0 (0, 0)
Power, IR drop                      394.3 mW with the lanes' runs, 0.58% (393.1 mW, 0.57%)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
Flat insertion, skew, slow          4.517 ns, 0.473 ns (4.668, 0.341 ns)
Flat insertion, skew, fast          2.097 ns, 0.332 ns (2.158, 0.266 ns)
Flat setup, hold                    +0.084 ns, -0.017 ns at the fast corner (-0.152, +0.012 ns)
=================================== ==========================================

The antenna check failed because the top's route and ECO stage now insert
no diodes; the nets are listed in ``signoff/pending``. The worst hold at
the fast corner, +0.003 ns, is on a lane input straight from a port
(link8_data[29] to u_lane2/link_data[29]), as in top-07.

The west cluster (scan lockup latches 1 to 3 among them) is now the latest
group of registers: the tree's own balancing gave it 7 delay cells, one
more than in top-06, and the ECO stage added top-07's extra delay cell on
top. Its port register scan_lockup_1 sits 0.447 ns after the mean arrival
(limit 0.5 ns), and it sets the top's register skew of 0.551 ns. In flat
timing the same lateness makes the top's last lockup latch to its scan
output (scan_lockup_5/Q to scan_out[35]) miss hold by 0.017 ns at the fast
corner, because the port's budget counts from the mean arrival over both
levels; every register-to-register hold passes (+0.029 ns).

5. Open
-------

Left open: the 28 antenna nets, which need diodes once the router's stall
after a diode round is understood or avoided, and the flat hold miss at
scan_out[35]. The extra clock delay cell of ``eco_clock.txt`` was sized
for top-06's tree, where the west cluster had six delay cells; with seven
it is no longer needed, and removing it should bring the cluster back to
the mean. That was not tried in this run.
