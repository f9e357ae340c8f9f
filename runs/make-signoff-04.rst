.. ============================================================================
.. make-signoff-04.rst    make signoff from an empty build folder, both levels pass
.. ============================================================================

make signoff from an empty build folder: both levels signed off
===============================================================

``make signoff THREADS=14`` was run on a fresh clone with an empty build
folder, started at commit bad3f21. At 23:27, while the lane's views were
being written and before any of the top's steps began, the clone was moved
forward to commit e241de7; the difference between the two commits touches
no lane input and not the Makefile, only the top's ECO edit
(``flow/roi_top/eco_edit.tcl``: buffers in place of diodes at the SRAMs'
address pins), the pending list and the records. Every top step therefore
ran on the flow of e241de7, the flow of top-24. The run took 2 hours 42
minutes, and every step passed. The table
lists ``build/signoff/steps.txt``.

============================= ======= ===========================================================
Step                          Result  End (UTC) and note
============================= ======= ===========================================================
start                         --      22:15
lane-gds                      pass    22:51, synthesis to GDS
lane-views-final              pass    23:44, both ECO rounds, the pin stage and the three views
top-gds                       pass    00:11, the top from synthesis to GDS on those views
signoff-lane                  pass    00:14, **SIGNOFF PASS roi_lane**, 28 checks
top-eco                       pass    00:27, the top's ECO stage
level-checks                  pass    00:27
netlist-sims                  pass    00:37, every chain of both levels, four-state reset, BIST through the TAP
signoff-top                   pass    00:41, **SIGNOFF PASS roi_top**, 30 checks
flat-timing                   pass    00:50, every mode and corner over both levels
strict-antenna                pass    00:57, 0 markers on the top's GDS with the lanes
============================= ======= ===========================================================

The steps of the first 25 minutes ran beside other work on the same
machine (sign-off of top-23 and the top-24 ECO stage at 4 to 7 threads),
so the times are longer than an idle machine gives.

The lane
--------

Every lane stage gave what the earlier builds gave: sign-off reads the
same figures as lane-20 and ``runs/make-signoff-03.rst`` (setup +0.087474
ns, hold +0.028761 ns, 87.962 mW, 47,524 synthesized cells, 4,491,300 um
of wire). Level checks: 66.1% utilization, hold buffers 0.37% of cell
area, eight chains of 896 to 897 flops, 10 lockup latches.

The top
-------

The top rebuilt from RTL is top-24 again: sign-off's figures equal those
of top-24 (``runs/top-21.rst``) in every digit printed (setup +0.1613 ns,
hold +0.060479 ns, 395.23 mW, cell area 414,710 um2, 3,164,700 um of
wire). OpenRCX's search found the same five nets to route again. The ECO
stage's route left five antenna nets at the new address buffers' inputs,
and its first round mended them, as on top-24. Level checks: 17.5%
utilization, hold buffers 1.79% of cell area, four chains of 759 flops
with five lockup latches.

Flat timing over both levels (``tests/cases/flat_timing.py`` and
``tests/cases/clock_insertion.py``): setup +0.087 ns, hold +0.120 ns at
the slow corner and +0.029 ns at the fast, every mode; insertion 4.456 ns
and skew 0.422 ns at the slow corner, 2.060 ns and 0.310 ns at the fast
(limits 5.1 and 0.6 ns).
