.. ============================================================================
.. handoff-01.rst    Hand-off views of top-24 with lane-20
.. ============================================================================

Hand-off views of top-24 with lane-20
=====================================

``make handoff`` was run at commit a79d384 on the final databases of top-24
and lane-20 (the build of ``runs/make-signoff-04.rst`` and the ECO rebuild
of 4466842). It took about 40 seconds, and every step passed. The merged
GDS is the file that sign-off judged: its SHA-256 (8f8ec9ca...) equals the
one in sign-off's report of top-24.

The views written are listed in the table below, with their sizes.

======================== ============= =============================================
File                     Bytes         Note
======================== ============= =============================================
roi_top.gds              104,172,598   4 lanes, 2 frame buffer and 16 bank SRAMs
roi_top.lef              159,948       819 signal pins with antenna areas
roi_top_slow.lib         494,142       functional mode, one corner a session
roi_top_typ.lib          494,141
roi_top_fast.lib         494,142
roi_top_MODE.sdc         259,466 to    five modes; func, bist and tap identical
                         260,768
roi_top.v                3,289,080     without fill cells
roi_top_supply.v         3,905,620     with supply pins
roi_top.spef             23,690,466    the flow's extraction
roi_top_scan.stil        1,747,069     36 chains, 31,736 cells
roi_top_tap.stil         5,671         4 patterns, 1,006 tck periods
roi_lane.*               --            the same views of lane-20, 8 chains
======================== ============= =============================================

The checks inside the target gave the lines below.

::

   handoff_gds: roi_lane placed 4 times, 1473.12 x 2007.18 um
   handoff_gds: RM_IHPSG13_2P_512x32_c2_bm_bist placed 2 times, 685.49 x 220.00 um
   handoff_gds: RM_IHPSG13_1P_512x64_c2_bm_bist placed 16 times, 784.48 x 191.56 um
   handoff_gds: roi_top 6048.00 x 2419.20 um, 369 cells below it
   handoff_timing: 717 input transitions at slow
   handoff_abstract: antenna areas on 819 signal pins
   roi_top chain 32:  759 flops, 1 lockup latch, not inverting
   tap_sequences: 4 patterns, 1006 tck periods, BIST status c0000

The timing sessions allow no warning. With the flow's own final netlist
(``6_final.v``, which leaves out the 1,375 antenna diodes) in place of the
one written here, reading the extraction gave 7,459 warnings for nets and
pins not found, and the target's warning check failed, as intended.
``handoff_gds.py`` failed as intended on the lane's GDS named as the top,
and on the lane with five banks expected.

The clock-to-output of ``ul_valid`` is 5.63, 3.75 and 2.70 ns and the hold
requirement of ``dl_valid`` 3.19, 2.15 and 1.57 ns in the slow, typical and
fast views, which include the clock tree's latency.
