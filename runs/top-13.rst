.. ============================================================================
.. top-13.rst    Top-11's routes with lane-20 and antenna diodes; top-14
.. ============================================================================

top-13 and top-14: top-11's routes with diodes, and the top rebuilt on lane-20
==============================================================================

1. Top-13
---------

Top-13 is top-11's routed database (built on lane-19's views) taken through
the top's ECO stage again, by the stage's own ORFS commands on a copy of
the database rather than by ``make top-eco``, with lane-20's GDS in the
stream (lane-20's LEF is lane-19's byte for byte; its views differ by at
most 0.04 ps, ``runs/lane-20.rst``). Beyond top-12's lists it put antenna
diodes (sg13g2_antennanp) beside the three frame-buffer SRAM pins that the
strict antenna check of top-12 had traced (``flow/roi_top/eco_diodes.txt``)
and beside the two hold delay cells ahead of A_ADDR[1] and A_ADDR[0]
(lines of ``eco_hold.txt`` ending in ``diode``), with every placed cell
locked around the edits' detailed placement.

A first trial moved the wire of net11760, which then ended on place11760/A,
a buf_2 of top-11's repair (ratio 268.6 on Metal3); a diode listed at that
pin mended it in the second trial, which is top-13.

``signoff run signoff/roi_top.toml -j 7 --record -D top_build=...``
(flow of commit 2814b98): **SIGNOFF FAIL roi_top**, 26 checks passed;
drc, lvs and levels failed, and antenna stays open on one net,
u_frame_buf/net12407 at u_frame_buf/g_half[1].u_sram/place10620/A (a buf_8
of top-11's repair), cumulative ratio 204.7 on Metal3 (limit 200): the
diode beside B_BIST_ADDR[1] had moved that net's wire. The drc, lvs and
levels reports were not read before the session ended, and the build
folder did not survive the change of machine, so their causes are not
known. The check levels needs the lane's own sign-off run, on the same
GDS, to say PASS; whether the lane run it found was lane-20's was not
checked.

The strict antenna check (``tests/cases/strict_antenna.py``) on top-13's
GDS with lane-20 failed, worst ratio 205.2 at gates near (3527, 259); its
full list was not read.

2. Top-14
---------

Top-14 is top-13 with one more diode, at place10620/A. Its ECO stage routed
to GDS; it was not signed off before the session ended.

3. The top rebuilt on lane-20's views
-------------------------------------

Since lane-20's views differ from lane-19's, the synthesis stamp of the top
changed and ``make top-gds`` (7 threads) rebuilt the top from synthesis.
Its first global route after the stage's setup repair failed with GRT-0232
(one track over 21 in two gcells at x 2333 to 2491 um, y 259 to 274 um, in
the uplink band); with Metal3 derated to 0.40 and Metal5 to 0.05 (were
0.45 and 0.10, ``flow/roi_top/pre_route.tcl``, commit 0c18d12) it routed to
GDS. It had no ECO lists of its own: its repair cells carry other names
than top-11's (place10977 is another cell, and the TAP flop dr_shift[20]
lies about 100 um from its leaf buffer, so top-12's TAP clock buffer is not
needed). It was not signed off. From commit 9a0842c the top's ECO lists
name only ports, macro pins and cells that synthesis names, so that a
rebuilt top takes no list line meant for another database's cell.
