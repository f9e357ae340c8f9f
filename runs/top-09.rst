.. ============================================================================
.. top-09.rst    Top rebuilt with antenna repair after its own buffers
.. ============================================================================

top-09: antenna repair on the global routes, diodes in the ECO stage
====================================================================

Top-09 is the top rebuilt from synthesis on lane-16's views (flow of
commits bbcdcdd to c861afa, ``make top-eco`` at 9 threads, the ECO stage at
4). It takes four changes from the open items of top-08.

1. Changes
----------

- The global route hook (``post_grt.tcl``) repairs antennas once more
  after its own buffers and hold repair, 20% below the rule
  (``TOP_ANTENNA_MARGIN``). The stage's own repair runs before the hook, so
  the hook's new nets had gone unrepaired: 17 of top-08's 28 antenna nets
  were new in that stage.
- In the flow's mode only, the scan outputs are held 0.15 ns harder for
  hold, since flat timing counts them from the mean arrival over both
  levels, 0.105 ns after the top's reference register in top-08.
- The west cluster's extra clock delay cell (``eco_clock.txt``) is gone.
- ``flow/roi_top/rcx_search.py`` finds the nets whose wires stop OpenRCX,
  and the ECO stage routes them again. On top-08's database it found
  ``lane_data[147]``, the net found by hand, in 18 extractions (4
  minutes). On top-09 no single net was enough: the first version stopped
  with "neither half of 2473 nets alone lets extraction run", and the
  search now keeps both halves in turn. It listed five nets after 73
  extractions, and the ECO stage's own extraction then ran.

2. Route
--------

The stage's own repair on the global routes found 181 antenna
violations and cleared them with 179 jumpers and 105 diodes. The hook's
repair with its margin found 13 more and cleared them with 7 jumpers and
11 diodes. The detailed route took 13.4 minutes at 9 threads and reached
0 violations, with 14 antenna nets (27 on top-08's route). Three of them
(tb_slice[6], tb_tick[10] and tbl_data[18]) came out with the ratios that
top-08's sign-off read (403.3, 275.3 and 660.6).

3. Diodes in the ECO stage
--------------------------

================================================ ==================================
Attempt                                          Result
================================================ ==================================
One round on the routed database, a copy, 4      28 diodes, route 10 minutes, 1
threads                                          antenna net left
Rounds after the ECO's own routes, 4 threads     35 diodes, then the third
                                                 iteration stalled (one thread,
                                                 memory 2.2 to 4.6 GB), stopped
Routes of iterations 0 to 2 only, repeated       30, then 60 violations, stopped
One round ahead of the ECO's edits, 4 threads    28 diodes, 49 violations to 0;
                                                 the edits' route 380 to 0
================================================ ==================================

The ECO stage now makes its diode round ahead of its edits. Its own
routes (three hold delay cells and the five nets of the search) then left
four antenna nets.

4. Sign-off
-----------

Sign-off of top-09, every check, ``--record`` (``make signoff-top`` at 8
threads, 26 minutes), func mode at the slow corner unless stated; flat
figures from ``tests/cases`` with lane-16:

=================================== ==========================================
Figure                              top-09 (top-08)
=================================== ==========================================
Verdict                             OPEN: 28 checks pass; antenna, levels open
Setup WNS slow                      +0.920 ns (+0.949 ns)
Hold WNS slow / fast                +0.145 / +0.010 ns (+0.127 / +0.003 ns)
Antenna nets                        4, ratios 272 to 939 (28, 210 to 1495)
Top register skew, slow             0.518 ns (0.551 ns)
Port registers off the mean         0.229 ns (0.447 ns)
Clock-pin slew at typical           102.6 ps (101.7 ps)
Slew, capacitance misses            0, 0 (0, 0)
Power, IR drop                      394.3 mW with the lanes' runs, 0.58% (the same)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
Flat insertion, skew, slow          4.531 ns, 0.628 ns (4.517, 0.473 ns)
Flat insertion, skew, fast          2.104 ns, 0.428 ns (2.097, 0.332 ns)
Flat setup, hold                    +0.084 ns, +0.029 ns (+0.084, -0.017 ns)
=================================== ==========================================

The flat hold miss at scan_out[35] is gone, and every flat hold now
passes. The skew over both levels misses at the slow corner instead: the
west cluster's registers reach their mean arrival at 3.687 ns, 0.185 ns
before the next top register (the frame buffer's clock pins at 3.872 ns)
and 0.628 ns before the latest lane register. The cluster's seven delay
cells are sized on placement parasitics against a lane latency of 1.717
ns, while the routed lane's is 1.921 ns.

5. Next
-------

Top-10 keeps top-09's routes and puts a smaller delay cell
(sg13g2_dlygate4sd1_1, some 0.25 ns at the slow corner) ahead of the west
cluster's tap buffer.
