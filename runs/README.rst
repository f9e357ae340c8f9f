.. ============================================================================
.. README.rst    Table of implementation runs
.. ============================================================================

Pantino-ROI runs
================

1. Runs
-------

Each run that decided something has a record of its own in this folder. The
table below gives the main figures of every run. Setup and hold are at the
slow corner with 5% derates and 0.26 ns of setup uncertainty, read with an
ideal clock before the tree and a propagated clock after it. Overflow is the
global-route estimate. Area is the standard-cell area.

========= ======= ============================== ============ ========= ============== ========== ===== ==========
Run       Level   Stage reached                  Setup WNS    TNS       Hold WNS       Overflow   DRC   Area
========= ======= ============================== ============ ========= ============== ========== ===== ==========
lane-01   lane    detailed placement             -0.99 ns     -610.9 ns not repaired   7,931      --    1.036 mm2
lane-02   lane    detailed placement             -0.809 ns    -1.3 ns   not repaired   --         --    0.912 mm2
lane-03   lane    clock tree and repair          +0.071 ns    0         +0.028 ns      8,280 (a)  --    1.026 mm2
lane-04   lane    detailed placement             +0.332 ns    0         -0.622 ns (b)  --         --    0.940 mm2
lane-05   lane    global route after the tree    --           --        --             7,532      --    --
lane-06   lane    clock tree and repair          +0.062 ns    0         +0.030 ns      8,856 (a)  --    --
lane-07   lane    global route after the tree    +0.083 ns    0         +0.030 ns      6,428      --    --
lane-08   lane    global route (stopped)         --           --        --             12,692 (c) --    --
lane-09   lane    global route (stopped)         +0.023 ns    0         +0.030 ns      5,961 (c)  --    --
lane-10   lane    global route after the tree    +0.082 ns    0         +0.030 ns      0          --    --
lane-11   lane    GDS, sign-off (d)              -2.716 ns    -254.9 ns -0.507 ns      0          0 (e) 1.038 mm2
lane-12   lane    ECO to GDS, sign-off (d)       -1.915 ns    -104 ns   -0.237 ns      --         0 (e) see record
lane-13   lane    second ECO, sign-off (d)       +0.047 ns    0         -0.080 ns      --         pass  1.066 mm2
lane-14   lane    ECO to GDS, sign-off (d)       -0.327 ns    -2.58 ns  +0.017 ns (g)  0          pass  1.045 mm2
lane-15   lane    second ECO, sign-off (d)       -0.152 ns    -0.94 ns  +0.012 ns (i)  --         pass  1.048 mm2
lane-16   lane    make signoff, sign-off (d)     +0.084 ns    0         +0.029 ns (k)  0          pass  1.061 mm2
lane-17   lane    third ECO trial, sign-off (d)  -0.120 ns    -1.00 ns  see record     --         pass  see record
lane-18   lane    slew buffer trial (d)          +0.088 ns    0         +0.029 ns (k)  --         --    see record
lane-19   lane    pin buffers, sign-off (d)      +0.088 ns    0         +0.029 ns (o)  --         pass  1.061 mm2
lane-20   lane    pin diodes, sign-off (d)       +0.087 ns    0         +0.029 ns (r)  --         pass  1.061 mm2
top-01    top     detailed placement             -0.42 ns     -1.37 ns  -0.75 ns (b)   ~20,000    --    see record
top-02    top     global route estimate          -0.244 ns    -1.2 ns   -0.74 ns (b)   0          --    0.309 mm2
top-03    top     clock tree (trials)            --           --        --             --         --    --
top-04    top     GDS, sign-off (d)              -0.546 ns    -6.9 ns   -0.465 ns      0          0 (e) 0.414 mm2
top-05    top     GDS, sign-off (d)              -0.029 ns    -0.13 ns  -0.022 ns (f)  0          0 (e) 0.400 mm2
top-06    top     ECO to GDS, sign-off (d)       +0.171 ns    0         +0.018 ns (h)  0          pass  0.412 mm2
top-07    top     ECO to GDS, sign-off (d)       +0.172 ns    0         +0.012 ns (j)  --         pass  0.412 mm2
top-08    top     make signoff, sign-off (d)     +0.949 ns    0         +0.003 ns (l)  --         pass  0.406 mm2
top-09    top     ECO to GDS, sign-off (d)       +0.920 ns    0         +0.010 ns (m)  --         pass  0.406 mm2
top-10    top     ECO to GDS, sign-off (d)       +0.920 ns    0         +0.011 ns (n)  --         pass  0.406 mm2
top-11    top     make signoff, sign-off (d)     +0.576 ns    0         -0.133 ns (p)  0          pass  0.411 mm2
top-12    top     ECO to GDS, sign-off (d)       +0.576 ns    0         +0.004 ns (q)  --         pass  0.411 mm2
top-13    top     ECO to GDS, sign-off (d)       +0.578 ns    0         +0.004 ns (s)  --         FAIL  see record
top-14    top     ECO to GDS                     --           --        --             --         --    --
top-15    top     make signoff, sign-off (d)     -0.114 ns    -0.114 ns +0.073 ns (t)  0          pass  0.415 mm2
top-16    top     GDS and ECO, sign-off (d)      +0.188 ns    0         -0.012 ns (u)  --         pass  see record
top-17    top     GDS and ECO, sign-off (d)      +0.164 ns    0         +0.060 ns (u)  --         pass  0.414 mm2
top-18    top     ECO to GDS, sign-off (d)       +0.164 ns    0         +0.061 ns (u)  --         pass  0.414 mm2
top-19    top     ECO to GDS, sign-off (d)       +0.168 ns    0         +0.059 ns (u)  --         pass  0.414 mm2
top-20    top     ECO to GDS, sign-off (d)       +0.166 ns    0         +0.060 ns (u)  --         pass  0.414 mm2
top-21    top     ECO to GDS, sign-off (d)       +0.168 ns    0         +0.059 ns (u)  --         pass  0.414 mm2
top-22    top     ECO to GDS, sign-off (d)       +0.162 ns    0         +0.058 ns (v)  --         pass  0.414 mm2
top-23    top     ECO to GDS, sign-off (d)       +0.145 ns    0         +0.063 ns (v)  --         pass  0.414 mm2
top-24    top     ECO to GDS, sign-off (d)       +0.161 ns    0         +0.060 ns (v)  --         pass  0.415 mm2
lane-21a  lane    GDS and views; level checks    see record   --        see record     0          --    see record
lane-21   lane    make signoff, sign-off (d)     0 (w)        0         +0.017 ns (x)  0          pass  1.062 mm2
top-25    top     sign-off stopped (crossings)   see record   --        see record     0          --    see record
top-26    top     make top-eco, sign-off (d)     0 (w)        0         +0.017 ns (y)  0          pass  0.410 mm2
lane-22   lane    make signoff, fresh clone      0 (w)        0         +0.017 ns (x)  0          pass  1.062 mm2
top-27    top     make signoff, fresh clone      0 (w)        0         +0.0015 ns (z) 0          pass  0.411 mm2
top-28    top     make signoff, fresh clone      0 (w)        0         +0.058 ns (aa) 0          (ab)  0.412 mm2
top-29    top     make signoff, empty build      0 (w)        0         +0.058 ns (aa) 0          pass  0.412 mm2
========= ======= ============================== ============ ========= ============== ========== ===== ==========

(a) before the tree. (b) before hold repair. (c) at an extra iteration, when
the run was stopped. (d) sign-off with extracted parasitics, func mode, slow
corner. (e) the router's own check; the kit's deck is in the sign-off run.
(f) at the fast corner; -0.006 ns at the slow corner. (g) at the fast corner;
+0.158 ns at the slow corner. (h) at the fast corner; +0.072 ns at the slow corner.
(i) at the fast corner; +0.121 ns at the slow corner. (k) at the fast
corner; +0.168 ns at the slow corner; the lane rebuilt from an empty build
folder by make signoff. (l) at the fast corner; +0.127 ns at the slow
corner; the top rebuilt on lane-16, with 28 antenna nets left open. (j) at the fast
corner; +0.072 ns at the slow corner; top-06's routes with one more clock
delay cell, on lane-15. (m) at the fast corner; +0.145 ns at the slow
corner; on lane-16, with 4 antenna nets left. (n) at the fast corner;
+0.145 ns at the slow corner; top-09's routes with a smaller west clock
delay cell. (o) at the fast corner; +0.167 ns at the slow corner; SIGNOFF
PASS, the first lane to pass.
(p) at the slow corner; -0.034 ns at the fast; the top rebuilt on lane-19.
(q) at the fast corner; +0.052 ns at the slow; top-11's routes with its
misses mended, one antenna net left.
(r) at the fast corner; lane-19 with three diodes beside bank pins, SIGNOFF
PASS roi_lane.
(s) the worst over the corners, as sign-off recorded it in runs/signoff.csv;
top-11's routes on lane-19's views with lane-20's GDS; drc, lvs and levels
failed, unread.
(t) the worst over the corners; the top rebuilt on lane-20 by make signoff
from an empty build folder (runs/make-signoff-03.rst).
(u) the worst over the corners, at the fast corner; runs/top-16.rst.
(v) the worst over the corners, at the fast corner; SIGNOFF PASS roi_top;
runs/top-21.rst. make signoff from an empty build folder rebuilt top-24
with the same figures (runs/make-signoff-04.rst).
(w) latches lending time to the chain-end latches show 0; the worst
paths to registers, SRAM pins and ports have +0.099 ns (lane-21) and
+0.333 ns (top-26). (x) the worst over the corners, at the fast
corner; runs/make-signoff-05.rst. (y) the worst over the corners, at the
slow corner in shift; runs/make-signoff-05.rst. (z) the worst over the
corners, at the fast corner in every mode (frame buffer SRAM ``A_DIN[7]``);
lane-22 and top-27 in runs/make-signoff-06.rst. (aa) the worst over the
corners, at the fast corner in every mode (frame buffer SRAM ``A_MEN``);
top-27's routes with the ECO's SRAM input buffers, in
runs/make-signoff-07.rst; top-29 gives +0.057703 ns against top-28's
+0.057699 ns. (ab) sign-off passed without the kit's extra rules, as on
every top before top-29; its GDS breaks the slit rule Slt.c.TM2 at the six
south supply taps, each a solid TopMetal2 finger 300 um wide. The tops
since the TopMetal2 grid ran north-south over the lanes drew the same taps
(read from the flow's history; their GDS were not checked again). top-29
draws each as ten strips and is judged with the extra rules
(runs/make-signoff-08.rst).
Lane-01 to lane-05 and top-01 to top-03 used earlier RTL, as their records say.

2. Release and hand-off
-----------------------

The records of the release bars and the hand-off views are listed in the
table below.

=================== ===================================================================
Record              Content
=================== ===================================================================
release-01.rst      ``signoff run --release`` on lane-20 and top-24: SIGNOFF PASS at
                    both levels; sign-off again after the model rewrite of 91772b9,
                    SIGNOFF PASS with the same figures
handoff-01.rst      ``make handoff`` on top-24 with lane-20: every view written and
                    checked
make-signoff-08.rst top-29 with lane-22 from one ``make signoff`` from an empty build
                    folder: south supply taps as TopMetal2 strips, sign-off with the
                    kit's extra rules at both levels; SIGNOFF PASS at both levels,
                    every step passing
make-signoff-07.rst top-28 with lane-22 from one ``make signoff`` in a fresh clone:
                    buffers beside the frame buffer SRAMs' far inputs; SIGNOFF PASS
                    at both levels, every step passing, the strict antenna check
                    included, and ``signoff run --release`` passing on both levels
make-signoff-06.rst lane-22 and top-27 from one ``make signoff`` in a fresh clone:
                    SIGNOFF PASS at both levels, hand-off views with early views
                    passing ``make handoff-check``; the strict antenna check fails
                    on one gate inside a frame buffer SRAM
handoff-02.rst      ``make handoff`` with shift and capture views, read back; the
                    views against sign-off (``make handoff-check``) fail at
                    ``ul_valid`` hold, which the views overstate
release-02.rst      release 1.0 (9433d81): ``make signoff`` from a fresh clone, every
                    step passing with the same databases, and ``signoff run
                    --release`` passing on both levels
closure-01.rst      sign-off of lane-20 and top-24 with the outline in the locked
                    limits, static IR drop per rail, and the worst endpoints of
                    every mode
=================== ===================================================================
