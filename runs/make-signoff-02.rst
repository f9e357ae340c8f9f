.. ============================================================================
.. make-signoff-02.rst    Second make signoff, on a warm build folder
.. ============================================================================

make signoff on the previous build folder
=========================================

``make signoff THREADS=14`` was run at commit 6ccca74 on the build folder of
the previous runs, not an empty one: the lane's stages up to its second ECO
round were taken by their content stamps, and the stage ``lane-eco-pins``
(lane-19) had been built just before by hand from the same commit. The
lane's views were written again, and the top was rebuilt from synthesis on
them. It stopped once, on the top's global route. The remaining steps were
then run as make targets with the same logging, which took every finished
stage by its content stamp. An earlier start at commit aeed9b5 (00:06,
with lane-18's buffer alone) was stopped by hand after five minutes, in
the top's synthesis, to take lane-19's antenna buffers first. The table
lists the steps
(``build/signoff/steps.txt``).

============================= ======= ===========================================================
Step                          Result  Time (UTC) and note
============================= ======= ===========================================================
lane-gds                      pass    01:04, taken by its stamps
lane-views-final              pass    01:04 to 01:06, the three views of lane-19
top-gds                       FAIL    01:06 to 01:30, global route ended with 17 overflows
top-eco, signoff-top          FAIL    01:30 to 01:41, each tried the same global route again
signoff-lane (7 threads)      FAIL    01:06 to 02:23, only on the stale pending rows of antenna and electrical
top-gds (by hand, 7 threads)  pass    01:45 to 02:29, commit 3c33bd7 (Metal3 and Metal5 derated less)
top-eco (by hand, 7 threads)  pass    02:29 to 02:51
signoff-lane (by hand)        pass    02:32 to 03:39, **SIGNOFF PASS roi_lane**, rows removed
level-checks (by hand)        pass    02:55 to 02:57
netlist-sims (by hand)        pass    02:57 to 03:13, scan shift, reset and BIST through the TAP
strict-antenna (by hand)      FAIL    02:55 to 03:34 at 4 threads, 15 gate polygons, worst ratio 331.4
signoff-top (by hand, 14)     FAIL    03:39 to 04:11, slack, clocks, electrical (run top-11)
flat-timing (by hand, 14)     FAIL    04:11 to 04:25, hold -0.134 ns (the top's own miss); insertion and skew pass
============================= ======= ===========================================================

The first ``top-gds`` FAIL stopped the top's chain, and, since each later
step names its prerequisites, ``top-eco`` and ``signoff-top`` ran the same
global route again and failed in turn. A region adjustment to lift the
overflow was tried first and stopped at once (it wrapped Metal5's
capacity, ``runs/top-11.rst``). The outer ``make signoff`` was stopped
after the top's steps failed, so that its checks did not start on a
missing top; the lane's sign-off ran on to its end.

Not yet done: one ``make signoff`` from an empty build folder that runs
through without a stop. The lane's chain alone takes about four hours
from an empty folder (``runs/make-signoff-01.rst``).
