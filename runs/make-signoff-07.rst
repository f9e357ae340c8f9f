.. ============================================================================
.. make-signoff-07.rst    top-28 with lane-22: one make signoff from a fresh clone
.. ============================================================================

top-28 with lane-22: one ``make signoff`` from a fresh clone
============================================================

``make signoff THREADS=12`` ran in a fresh clone of 57d4a8f with an empty
build folder, from 16:05 to 19:29 on 24 December (3 hours 24 minutes, with CI and the
release runs below beside it for part of the time). The change is the
top's ECO stage (``flow/roi_top/eco_edit.tcl``, ``eco_hold.txt``); the lane
(lane-22) and the top up to its ECO are built from the same inputs as in
``runs/make-signoff-06.rst``. Both came out bit for bit as there: the MD5
sums of the lane's route, second ECO and final databases and of the top's
database before its ECO equal those of that run. The top's ECO database
equals that of the first build of top-28 below. Every step passed.

Cause of the strict antenna miss
--------------------------------

On top-27 the strict antenna check failed on one gate inside the frame
buffer's first SRAM, 202.1 against 200, the input flop of its ``A_DIN[7]``
(gate area 0.20085 um2, the same as the abstract's ``ANTENNAGATEAREA`` of
the pin). Its net ran 316.8 um from a placement buffer (``place11304``) on
Metal3, joined to the driver only through Metal4, and ``check_antennas``
read 181.4 on Metal3 for it: below the limit, so no ECO round touched it.
On lane-21, bank 1's ``A_ADDR[6]`` had read 144.7 there and 200.5 in the
strict check. The SRAM's abstract gives one gate area and partial metal
area for each input pin, and the deck measures the gate that each layer
joins, so the abstract's ratio can lie well under the GDS's.

The address pins of the frame buffer's SRAMs already had a buffer beside
each. The top's ECO now also puts a ``sg13g2_buf_4`` beside every other
signal input of those SRAMs whose net spans more than 100 um (half the
perimeter of its pins' box): 89 pins on top-27's routed database, the
``BIST_EN``, enables and ``BIST_DIN`` nets among them. The long wire then
ends on the buffer's input, which ``check_antennas`` reads correctly. Every
path into these pins had 3.0 ns or more of setup slack at the slow corner
(flat timing of top-27's sign-off netlists and extraction, read before the
change). A delay cell (``sg13g2_dlygate4sd1_1``) went ahead of the second
half's ``A_DIN[7]``, whose hold was +0.0015 ns at the fast corner, as margin
for the ECO's own reroutes.

In top-28's GDS the first half's ``A_DIN[7]`` net is Metal1 and Metal2
only, 5.87 um2 of Metal2 on the gate of 0.20085 um2 with the buffer's drain
on it (traced with a KLayout flood fill from the gate polygon over Cont,
Metal1 to Metal5 and their vias, in a window of 800 x 450 um).

First build of top-28
---------------------

Before the fresh clone, ``make signoff THREADS=12`` ran on the build folder
of ``runs/make-signoff-06.rst`` at 50a68f5, whose stamps matched every stage
but the top's ECO, from 15:08 to 16:35. It rebuilt only the top's ECO (15
minutes at 4 threads) and judged the result: SIGNOFF PASS at both levels,
strict antenna check 0 markers, flat timing, hand-off and netlist
simulations passed. ``make level-checks`` failed: ``unit_sizes.py`` did not
know the new buffers' names (``eco_sram_buffer_N``); 57d4a8f names them,
and the step then passed on the same database. That run's top-level make
was stopped by mistake after its parallel steps, so ``make handoff-check``
and ``make worst-paths`` were run by hand after them; both passed. The
figures in the README and documents were read from that build and are
those of the fresh run below: the databases are the same, and the fresh
run's flat timing, hand-off check, worst paths, netlist simulations and
recorded sign-off figures (``runs/signoff.csv``) printed the same lines.
Only the lane's mutant figure differs (note d).

Steps
-----

::

  start 16:05
  lane-gds pass 16:44
  lane-views-final pass 18:01
  top-gds pass 18:25
  signoff-lane pass 18:35
  top-eco pass 18:41
  level-checks pass 18:41
  signoff-top pass 18:59
  netlist-sims pass 19:00
  handoff pass 19:04
  flat-timing pass 19:09
  strict-antenna pass 19:27
  handoff-check pass 19:27
  worst-paths pass 19:29

**SIGNOFF PASS roi_lane** (29 checks) and **SIGNOFF PASS roi_top** (30
checks).

Figures
-------

=================================== ====================== ======================
Figure                              lane-22                top-28
=================================== ====================== ======================
Setup, every mode (slow)            0 ns (a)               0 ns (a)
Hold, slow / typical / fast         +0.214 / +0.081 /      +0.171 / +0.107 /
                                    +0.017 ns (b)          +0.058 ns (c)
Power                               87.96 mW               394.81 mW
Static drop (VDD / VSS)             0.089% / 0.085%        0.574% / 0.550%
``scan_en`` in shift                setup +15.797 ns,      setup +18.539 ns
                                    hold +0.500 ns         (u_lane3/scan_en),
                                                           hold +0.166 ns
Placed logic, buffers, clock tree   51,349                 15,626
ECO buffers                         1,777                  162
Strict antenna check                0 markers              0 markers
Mutants, all and control            93.3% and 100% (d)     100% and 85%
=================================== ====================== ======================

Over both levels (221,022 placed logic, buffer and clock cells), flat timing
gives hold +0.171 ns at the slow corner and +0.058 ns at the fast, setup 0
(a), and the insertion and skew are 4.489 and 0.414 ns at the slow corner,
2.089 and 0.325 ns at the fast.

(a) The lockup latches ahead of the chain-end latches borrow, so their data
pins read a slack of 0. (b) ``scan_out[1]``, from the falling edge. (c) fast
corner, every mode: ``u_frame_build/write_enable`` to the first frame buffer
SRAM's ``A_MEN``, which is now behind one of the new buffers (+0.059 ns there on
top-27 in flat timing); the second half's ``A_DIN[7]`` is not among the ten worst hold
endpoints of the fast corner's report. (d) Mutant 7 and one of
mutants 20 and 31 survived in the fresh run and in the release run; the
first build read 90% with both. They count as equivalent or set aside only
when their proofs finish within sign-off's limits (``runs/release-02.rst``).

``make handoff-check`` passed in every view with the differences of top-27:
20 ps at ``tdo`` setup (slow), 8 ps at ``ul_data``, 6 ps at ``ul_valid`` setup
and 3 ps at its hold, a spread of 16 ps over the falling-edge ``scan_out``
arcs (slow), and up to 0.287 ns more slack than sign-off at the inputs
(``scan_in[35]``, shift, slow). The layout picture is
``runs/top-28-lanes.png``.

Release bars
------------

``signoff run --release`` ran on the fresh clone's databases from a clone
of a84f6b6 (57d4a8f with ``signoff/pending`` removed, since its only row,
the strict antenna miss, was mended), each level with its own ``--out``, the
lane at 4 threads from 18:12 and the top at 4 threads from 18:48, beside the
fresh run.

======== ============================================= ==================================
Level    Verdict                                       Checks
======== ============================================= ==================================
roi_lane SIGNOFF PASS roi_lane                         30 passed; frozen, rebuilt, levels
                                                       and faults not applicable
roi_top  SIGNOFF PASS roi_top                          31 passed; frozen, rebuilt and
                                                       faults not applicable
======== ============================================= ==================================

The release notes were those of release-02: the kit's extra DRC rules were
not run (a release of over 10,000 cells) and density was not checked. Lane
mutants 93.3% (survivors 7 and 20), top 100% and 85%. CI (``.ci/run`` with
an empty home) passed on a clone of 57d4a8f in about 12 minutes, beside the
fresh run.

Not done
--------

- The lane's SRAM inputs keep their listed buffers and diodes and the 5%
  margin rule; the top's span rule was not applied to the lane, whose strict
  check passes, since that would rebuild both levels.
