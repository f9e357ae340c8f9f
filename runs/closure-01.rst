.. ============================================================================
.. closure-01.rst    Sign-off within the frozen outline, drops and paths
.. ============================================================================

Sign-off of lane-20 and top-24 within the frozen outline
=========================================================

1. Sign-off with the outline in the limits
------------------------------------------

The locked limits of both levels now hold the outline fixed at RTL freeze as
a goal on ``die_area_um2`` (commit a069505). ``make signoff-lane`` and
``make signoff-top`` were run at 14 threads on the build of lane-20 and
top-24, with ``--record``. Both pass, and ``runs/signoff.csv`` did not
change.

======== ======================================== =========================== ==========
Level    Verdict                                  Outline                     Limit
======== ======================================== =========================== ==========
roi_lane SIGNOFF PASS roi_lane, 29 checks passed  1473.12 x 2007.18 um,       2,957,000
                                                  2,956,817 um2
roi_top  SIGNOFF PASS roi_top, 30 checks passed   6048.00 x 2419.20 um,       14,632,000
                                                  14,631,322 um2
======== ======================================== =========================== ==========

The lane took 44 minutes and the top 16 minutes. The bench, coverage and
mutant checks of these two runs read the testbench while new bench phases
were being written beside them, so their figures (which equal the recorded
ones) are confirmed only by the release run, which starts from a clean clone.

Before the run, the stage stamps were found to leave out three rules: the
lane's pin ECO and the top's ECO and OpenRCX search still depended on their
input files by date, so a checkout laid anew redid the lane's pin ECO. That
ECO ran again at 4 threads and wrote the same lane (the same views, DEF and
database sizes; the GDS differs only in its time stamps). The three rules
now depend on content stamps like the other stages.

2. Static IR drop per rail
--------------------------

The drops per rail and level are sign-off's own items (``ir`` check,
``drop/VDD`` and ``drop/VSS``). The all-bank BIST figures come from
``signoff run --only power,ir -D power_run=bist_traffic`` on the same
databases.

======== ===== ============= ============== ================================
Level    Rail  Workload      All-bank BIST  Worst point (workload)
======== ===== ============= ============== ================================
roi_top  VDD   0.573%        0.558%         u_lane2 (3847.72, 1377.63)
roi_top  VSS   0.549%        0.535%         u_lane1 (2267.32, 1388.94)
roi_lane VDD   0.094%        0.092%         a readout clock leaf buffer
roi_lane VSS   0.087%        0.083%         a clock load cell
======== ===== ============= ============== ================================

At 1.25 times the workload the sums are 0.835% on VDD and 0.795% on VSS,
against 2% (specification, section 10.1).
