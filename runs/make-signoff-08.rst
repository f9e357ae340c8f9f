.. ============================================================================
.. make-signoff-08.rst    top-29 with lane-22: south taps in strips, extra DRC rules
.. ============================================================================

top-29 with lane-22: one ``make signoff`` from an empty build folder
====================================================================

``make signoff THREADS=12`` ran at commit 10aa2c3 in a checkout with an empty
build folder, from 21:05 on 25 December to 00:23 on 26 December (3 hours 18
minutes, with CI and three hand DRC runs beside it for part of the time).
Every step passed. Two earlier starts of the lane's build in the same folder
(from 20:57) were stopped and their lane folder deleted before this run: a
second make of the same Makefile had run the lane's stages beside the first
at another thread count, so the first's database could not be trusted. They
decided nothing.

The change
----------

top-28's GDS breaks the kit's slit rule Slt.c.TM2 (TopMetal2 wider than
30 um needs slits) at its six south supply taps: each was one solid
TopMetal2 finger 300 um wide from the die edge to its rail's bus.
Sign-off did not show it, because the top's configuration set
``extra_rules = false`` and the kit's extra rules (``sg13g2_maximal.drc``)
hold the slit rules; the lane's sign-off ran them.

- ``flow/roi_top/floorplan.py`` now gives each south tap its strips: as few
  as can be, none wider than a bar (28 um) and ``TM2_GAP`` (5 um) apart,
  which for a 300 um tap is ten strips of 25.5 um. ``flow/roi_top/taps.tcl``
  draws them and makes the tap pin of them. The other rail's bars are still
  cut back around the whole tap, and the rail's own bars join the strips.
  Between the strips and across the bars of their own rail no 30 x 30 um
  square fits, which is what the rule's sizing (-3, -12 and +15 um) looks for.
- ``signoff/roi_top.toml`` and ``signoff/roi_lane.toml`` set
  ``extra_rules = true``: the extra rules run at every sign-off of both
  levels. A ``--release`` run leaves them out all the same, as it does for
  every design of over 10,000 cells (below).
- ``make signoff`` gives the top's sign-off and flat timing three quarters of
  the threads (9 of 12) and the netlist simulations, hand-off views and
  strict antenna check the rest, since the extra rules make the top's
  sign-off the longest step.

Before the run, the rule was tried on a synthetic layout of two bars per
rail and one tap pair, written by ``taps.tcl`` in a bare database: the kit's
``run_drc.py`` (main and extra rules) found nothing on the strips, and
``Slt.c.TM2`` on both taps when they were drawn as solid fingers.

Steps
-----

::

  start 21:05
  lane-gds pass 21:47
  lane-views-final pass 22:58
  top-gds pass 23:17
  signoff-lane pass 23:28
  top-eco pass 23:33
  level-checks pass 23:33
  netlist-sims pass 23:50
  handoff pass 23:52
  signoff-top pass 00:12
  strict-antenna pass 00:13
  flat-timing pass 00:21
  handoff-check pass 00:21
  worst-paths pass 00:23

**SIGNOFF PASS roi_lane** (29 checks) and **SIGNOFF PASS roi_top** (30
checks). The drc check ran 862 KLayout rules at each level, the extra rules
among them, and found no marker; it took 1,809 s on the lane and 2,358 s on
the top (the lanes as black boxes that passed in the lane's run). Its notes
at both levels: the kit's SRAMs are black boxes, and density was not
checked.

Figures
-------

The lane's sign-off recorded the same 14 figures as lane-22 in
``runs/signoff.csv``, in every digit. Of the top's 15, two moved: hold
+0.057703 ns against top-28's +0.057699 ns (fast corner, frame buffer SRAM
``A_MEN``), and power 394.811 mW against 394.812 mW. The top's static drop
is 0.574% on VDD, as on top-28, and 0.549% on VSS (0.550% on top-28); the
sum over both levels at 1.25 times the workload is 0.829% on VDD and 0.792%
on VSS.

Flat timing, clock insertion and skew, the worst paths from ``scan_en``, the
hand-off check and the level checks printed the figures of top-28 given in
``runs/make-signoff-07.rst``: hold +0.171 ns (slow) and +0.058 ns (fast)
over both levels, insertion and skew 4.489 and 0.414 ns (slow), 2.089 and
0.325 ns (fast), ``scan_en`` setup +18.539 ns and hold +0.166 ns at the top,
221,022 placed logic, buffer and clock cells, hold buffers 0.38% and 1.56%
of cell area, chains of 896 to 897 and 759 flops. The strict antenna check
found 0 markers. The netlist simulations gave 2,052 and 9,287 SRAM model
messages, as before. Mutants: lane 93.3% and 100%, top 100% and 85%.

Windows cut around the south taps
---------------------------------

Three windows of 660 x 420 um, each centred on a pair of south taps (x from
678, 2694 and 4710 um, y from 0), were cut from top-29's GDS with KLayout
(``Layout.clip``) and checked by hand with the kit's ``run_drc.py``, main and
extra rules, without density. Every marker lies within 2 um of a window's
cut sides (cells and wires cut in two), and none is of a slit rule:

====== ======== ====== ==========================================
Window Markers  Rules  Markers more than 2 um from the cut sides
====== ======== ====== ==========================================
1008   1,904    43     0
3024   2,374    47     0
5040   2,051    42     0
====== ======== ====== ==========================================

The same filter, on the synthetic layout's solid fingers, kept both
Slt.c.TM2 markers (they touch the die's edge, not a cut side).

``runs/top-29-south-taps.png`` shows TopMetal1, TopVia2 and TopMetal2 of the
first window (``flow/common/layout_picture.py`` with ``show`` and
``window``), and ``runs/top-29-lanes.png`` the whole die as before.

Release bars and CI
-------------------

``signoff run --release`` ran on these databases from the same checkout
(29248a3, whose flow and configuration are those of 10aa2c3 but for
comments), each level with its own ``--out`` and 6 threads, from 00:29 to
00:51, after the run:

======== ============================================= ==================================
Level    Verdict                                       Checks
======== ============================================= ==================================
roi_lane SIGNOFF PASS roi_lane                         30 passed; frozen, rebuilt, levels
                                                       and faults not applicable
roi_top  SIGNOFF PASS roi_top                          31 passed; frozen, rebuilt and
                                                       faults not applicable
======== ============================================= ==================================

Its drc ran 590 rules at each level and noted that the kit's extra rules
were not run, this being a release of over 10,000 cells, although the
configuration asks for them: at a release the tool leaves them out on a
design of this size. They are judged in the sign-off runs of ``make
signoff`` above. Density was not checked. Lane mutants read 90% (27 of 30)
in this run, against 93.3% in the sign-off run, as the load on the machine
moves it (``runs/release-02.rst``); top 100% and 85%.

CI (``.ci/run`` with an empty home) passed on a clone of 10aa2c3 in about 9
minutes, beside the run, and again on a clone of 3079b91 after it.

Not done
--------

- The GDS of earlier tops, release 1.0's (top-24) among them, was not
  checked again; their south taps were drawn by the same code as top-28's.
- Density: sign-off notes that the kit's density rules were not checked at
  either level; the flow draws no metal fill.
