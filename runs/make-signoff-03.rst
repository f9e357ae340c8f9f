.. ============================================================================
.. make-signoff-03.rst    make signoff from an empty build folder, run through
.. ============================================================================

make signoff from an empty build folder, without a stop
=======================================================

``make signoff THREADS=14`` was run at commit 28dbb2a on a new machine with
an empty build folder (the top's ECO lists of commit 9a0842c; the lane's
steps at 14 threads, then two streams of 7). It ran through every step
without a stop, in 2 hours 34 minutes. The lane it built is lane-20 again
and the top is top-15. The table lists ``build/signoff/steps.txt``.

============================= ======= ===========================================================
Step                          Result  End (UTC) and note
============================= ======= ===========================================================
start                         --      14:57
lane-gds                      pass    15:28, synthesis to GDS
lane-views-final              pass    16:20, both ECO rounds, the pin stage and the three views
top-gds                       pass    16:41, the top from synthesis to GDS on those views
signoff-lane                  pass    16:47, **SIGNOFF PASS roi_lane**, 28 checks
top-eco                       pass    17:07
level-checks                  pass    17:07
netlist-sims                  FAIL    17:12, chain 35 of the top shifts only unknown bits
signoff-top                   FAIL    17:22, SIGNOFF FAIL roi_top, 21 passed (run top-15)
flat-timing                   FAIL    17:30, setup -0.114 ns (the top's own path)
strict-antenna                FAIL    17:31, 60 markers on 14 gates, worst ratio 286.4
============================= ======= ===========================================================

The lane
--------

Every lane stage gave what the earlier sessions' stages gave: the pin
stage's legalizer moved its cells by 423.8 um in all, as in lane-20, the
three diodes went on the same nets, and sign-off reads the same figures
(setup +0.087474 ns, hold +0.028761 ns, 87.96 mW, 47,524 synthesized
cells, 4,491,300 um of wire). The lane's figures of ``runs/lane-20.rst``
therefore stand for this build. Level checks: 66.1% utilization, hold
buffers 0.37% of cell area, eight chains of 896 to 897 flops, 10 lockup
latches.

The top (run top-15)
--------------------

Top-15 is the top on lane-20's views with the ECO lists of commit
9a0842c; its routes are those of the rebuild recorded in
``runs/top-13.rst`` (section 3). Sign-off: **SIGNOFF FAIL roi_top**,
21 checks passed; drc, lvs and levels passed and failed only on the
pending rows left by top-13, which are removed. The misses:

- A clock-gate clone with an open clock input. The tree builder cloned the
  BIST engine's gate u_bist/u_engine_gate/u_gate for a single far sink, the
  lockup latch at the end of chain 35 beside its port, 2 mm west of the
  engine, and left the clone's CLK unconnected. Sign-off fails structure
  (undriven pin), crossings and constrained (the latch takes no clock), and
  the scan shift simulation of chain 35 reads only unknown bits; the top's
  reset and BIST runs were not reached.
- Slew on six pins of the frame buffer's g_half[0] SRAM (B_BIST_BM[0] 1.499
  ns against 0.595 at the slow corner), each driven by a tie cell that
  global placement had left up to 2.3 mm away; over the whole top 165 tied
  pins lay over 100 um from their tie cell.
- Setup -0.114 ns at the slow corner in every mode, u_frame_build/_8384_/Q
  to u_frame_build/write_data[10], through a select fanout of buf_1 and
  buf_2 cells driving up to 344 fF across the frame builder.
- Antenna: two nets, u_frame_build/net10406 (Metal5, 285.2) and
  u_frame_buf/net11533 at g_half[1]'s A_ADDR[0] (Metal3, 281.4).

Other figures: hold +0.073 ns (worst over the corners), 395.4 mW, cell
area 415,245 um2, utilization 17.5% of the placeable area (regions 61% to
66%), hold buffers 1.66% of cell area, four chains of 759 flops with five
lockup latches. Flat timing over both levels (``tests/cases/flat_timing.py``):
setup -0.114 ns, the top's own path, and hold +0.029 ns at the fast corner;
the clock insertion script did not run, since the make target stops at the
first script's miss. The strict antenna check on the GDS with the lanes
marks 14 gates, worst 286.4 near (2272.7, 186.1).

Faults mended in the flow after this run (commit e0c4e09): the clone's
clock input is connected to the nearest register's leaf of the same clock
after the tree (``flow/roi_top/clock_gate_clones.tcl``), and every tie
cell is put beside the pin it drives after global placement
(``flow/roi_top/interfaces.tcl``).
