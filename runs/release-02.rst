.. ============================================================================
.. release-02.rst    Release 1.0 from a clean make signoff
.. ============================================================================

Release 1.0
===========

1. Run
------

Release 1.0 is commit 9433d81. A fresh clone of it, with ``build`` linked to
an empty folder under ``/var/cache``, ran ``make signoff THREADS=14`` from
07:32 to 10:07 (2 hours 34 minutes), on a machine that ran CI beside it for
its first 9 minutes. Every step passed, as ``build/signoff/steps.txt`` gives
them in the table below (the top's steps and the checks run side by side at
7 threads each).

=================== ========= ======= ==============================================
Step                Verdict   Ended   Note
=================== ========= ======= ==============================================
lane-gds            pass      08:09   synthesis to GDS of the lane
lane-views-final    pass      08:54   two ECO rounds, pin ECO, lane views
top-gds             pass      09:15   synthesis to GDS of the top
signoff-lane        pass      09:21   SIGNOFF PASS roi_lane, 29 checks passed
top-eco             pass      09:29   the top's ECO stage
level-checks        pass      09:30   chains, hold buffers, utilization, unit sizes
signoff-top         pass      09:43   SIGNOFF PASS roi_top, 30 checks passed
netlist-sims        pass      09:44   scan shift of both levels, reset, BIST via TAP
handoff             pass      09:47   hand-off views, read back
flat-timing         pass      09:51   flat timing and insertion over both levels
strict-antenna      pass      10:07   0 markers on the top's GDS with the lanes
=================== ========= ======= ==============================================

The rebuilt databases equal those of lane-20 and top-24: the DEF of the
lane's synthesis to GDS, of its final pin ECO and of the top's ECO stage have
the same MD5 as before, and the lane's LEF and three Liberty views the same
SHA-256. ``runs/signoff.csv``, rewritten by ``--record`` at both levels, did
not change, and the clone's tree stayed clean. The hand-off's ``COMMIT``
reads 9433d81.

After the build, ``signoff run --release`` was run in the clone on both
levels, the lane at 5 threads from 09:32 and the top at 8 threads from 09:58.

======== ============================================= ==================================
Level    Verdict                                       Checks
======== ============================================= ==================================
roi_lane SIGNOFF PASS roi_lane                         30 passed; frozen, rebuilt, levels
                                                       and faults not applicable
roi_top  SIGNOFF PASS roi_top                          31 passed; frozen, rebuilt and
                                                       faults not applicable
======== ============================================= ==================================

CI (``.ci/run`` with an empty home) passed on a fresh clone of 9433d81 in
9 minutes 8 seconds, beside the first minutes of the build.

2. Figures against the README
-----------------------------

The figures in the table below were read again from this run, and none
moved. The README's other figures (the typical corner's slacks, the port
registers' spread, utilization by band and region, the channels and the
placed cells) were not read again from it.

=============================================== ====================== ======================
Figure                                          Release run            README (lane-20,
                                                                       top-24)
=============================================== ====================== ======================
Lane setup, hold (fast)                         +0.087474, +0.028761   +0.087, +0.029 ns
Top setup, hold (fast)                          +0.161303, +0.060479   +0.161, +0.060 ns
Lane, top power (workload)                      87.962, 395.234 mW     88.0, 395.2 mW
Static drop, top VDD and VSS                    0.57333%, 0.54925%     0.573%, 0.549%
Static drop, lane VDD and VSS                   0.094333%, 0.086667%   0.094%, 0.087%
Outline, top and lane                           14,631,322 and         the same
                                                2,956,817 um2
Flat insertion and skew, slow                   4.456, 0.422 ns        the same
Flat insertion and skew, fast                   2.060, 0.310 ns        the same
Flat setup, hold (fast)                         +0.087, +0.029 ns      the same
Chains                                          896 to 897 (0.11%),    the same
                                                759 (0.00%)
Hold buffers, lane and top                      0.37%, 1.81%           the same
Coverage, top (lines, branches)                 99.54%, 98.31%         99.5%, 98.3%
Mutants, top (all, control)                     100%, 85%              the same
Mutants, lane (all, control)                    96.7% in make signoff, 90% to 96.7%, 100%
                                                90% at the release;
                                                100%
SRAM model messages in scan shift, lane and top 2,052 and 9,152, none  the same
                                                without its reason
BIST through the TAP on the netlists            pass, clean and with   the same
                                                five faulty macros
=============================================== ====================== ======================

3. Notes
--------

The lane's mutant figure depends on the machine's load. Mutants 20 and 31
count as equivalent or set aside when sign-off's proof and set-aside analysis
finish within their time limits, and as survivors when they do not: the
build's own sign-off of the lane read 96.7%, and the release run, beside the
top's checks, read 90%. Both are over the bar of 85%, and the specification
(section 11.2) argues why neither mutant changes an output.

The release printed the notes of release-01 again: the kit's extra DRC rules
were not run (a release of over 10,000 cells) and density was not checked;
the equivalence checks are not full proofs (50 of 11,388 compare points at the
top and 121 of 22,744 in the lane's comparison with its RTL rest on 20,000
random cycles); and the lanes' inputs are not judged for antennas, for want
of antenna areas in the lane's abstract.

``make handoff-check`` was not part of the run, and fails on the views'
hold at ``ul_valid`` as in handoff-02. It stands in ``signoff/pending`` as
``handoff_check``, a row added after the release run.
