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

3. Worst endpoints by mode
--------------------------

The five worst setup endpoints at the slow corner (1.08 V, 125 C) and the
five worst hold endpoints at the fast corner (1.32 V, -40 C) of every mode
were listed on the signed-off databases of lane-20 and top-24 with
``python3 tests/cases/worst_paths.py``. The script reads sign-off's own
outputs under ``build/signoff/roi_lane`` and ``build/signoff/roi_top``
(``layout/final.odb``, the corner's SPEF and the libraries and SDC named in
``timing/MODE/CORNER/sta.tcl``) and runs one openroad session for each mode
and corner. The 18 sessions took 102 s at 4 jobs.

The worst slack of every session is the figure that sign-off reports for
that mode and corner, as the table shows. The table was read from both
outputs and is not a check of the script.

======== ========= ============== ============== ============= =============
Level    Mode      Setup (ns)     Sign-off (ns)  Hold (ns)     Sign-off (ns)
======== ========= ============== ============== ============= =============
roi_lane func      +0.0875        +0.0875        +0.0288       +0.0288
roi_lane shift     +16.1737       +16.1737       +0.0288       +0.0288
roi_lane capture   +0.0875        +0.0875        +0.0288       +0.0288
roi_lane bist      +0.0875        +0.0875        +0.0288       +0.0288
roi_top  func      +0.1613        +0.1613        +0.0605       +0.0605
roi_top  shift     +4.0895        +4.0895        +0.0605       +0.0605
roi_top  capture   +0.1613        +0.1613        +0.0605       +0.0605
roi_top  bist      +0.1613        +0.1613        +0.0605       +0.0605
roi_top  tap       +0.1613        +0.1613        +0.0605       +0.0605
======== ========= ============== ============== ============= =============

In the path tables below, slack, delays and skew are in ns. The largest cell
is the slowest cell arc of the data path, where "start" is the launching
register or SRAM with its clock-to-output delay. The largest wire is the
slowest net arc. Skew is the capture minus the launch clock latency as the
check counts it, with derates and with the common-path pessimism given back,
so a positive skew helps setup and costs hold.

3.1 Lane (lane-20)
^^^^^^^^^^^^^^^^^^

3.1.1 Setup at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func, capture and bist modes list the same five paths.

=== ===== ====== =============================================== ===================================== ======================================== ======
No. Check Slack  Startpoint, endpoint                            Largest cell                          Largest wire                             Skew
=== ===== ====== =============================================== ===================================== ======================================== ======
1   setup 0.0875 ``u_banks/g_bank[1].u_sram/u_macro/A_DOUT[12]`` start                                 ``channel_driver_668_net32117``          -0.071
                 ``u_banks/rd_data[76]$_DFF_P_/D``               RM_IHPSG13_1P_512x64_c2_bm_bist 6.770 0.162
2   setup 0.1248 ``u_sorter/apply_equal[19]$_DFF_P_/Q``          ``u_sorter/_21690_``                  ``u_sorter/channel_driver_940_net31176`` -0.075
                 ``u_sorter/entry_upper[14][10]$_DFFE_PP_/D``    nand3_1 1.166                         0.140
3   setup 0.1284 ``u_sorter/apply_equal[19]$_DFF_P_/Q``          ``u_sorter/_21690_``                  ``u_sorter/channel_driver_940_net31176`` -0.083
                 ``u_sorter/entry_upper[14][6]$_DFFE_PP_/D``     nand3_1 1.166                         0.140
4   setup 0.1362 ``u_sorter/apply_equal[19]$_DFF_P_/Q``          ``u_sorter/_21690_``                  ``u_sorter/channel_driver_940_net31176`` -0.074
                 ``u_sorter/entry_upper[14][2]$_DFFE_PP_/D``     nand3_1 1.166                         0.140
5   setup 0.1372 ``u_sorter/apply_equal[19]$_DFF_P_/Q``          ``u_sorter/_21690_``                  ``u_sorter/channel_driver_940_net31176`` -0.083
                 ``u_sorter/entry_upper[14][13]$_DFFE_PP_/D``    nand3_1 1.166                         0.140
=== ===== ====== =============================================== ===================================== ======================================== ======

Path 1 is limited by the SRAM's clock-to-output time, 6.770 ns of the
8.695 ns period. The remaining 1.17 ns is spent carrying the read data from
bank 1's pins at its south edge (y = 1,244 um) through a channel driver
below bank 1 and a repeater west of bank 0 at (596, 1,754) um to
``rd_data[76]``, which is placed north of the bank pair (y = 1,833 um), and
the capture clock is 0.071 ns early. The margin is 0.087 ns. A useful-skew
offset of about 0.1 ns on the capture leaf of bank 1's ``rd_data`` registers
would be tried first, because the ``rd_data`` registers have at least
0.534 ns of setup slack onwards (``rd_data[69]`` to
``u_readout/decoded[1][23]``) and 2.54 ns of hold slack from the SRAM at the
fast corner. The scan stitch between ``rd_data`` registers (0.123 ns of hold
at its worst) must be checked with it. The lasting fix is to place these
registers in the band south of bank 1, next to its pins and nearer the
decoder registers that read them (y = 640 um).

Paths 2 to 5 share one cone of the sorter from ``apply_equal[19]``. They are
limited by a chain of thirteen cells, mostly of single drive, in which
``nor4_1``, ``o21ai_1`` and ``nand3_1`` take 0.88 to 1.17 ns each and pass
on slews near 1 ns, and by a crossing from (913, 1,210) um through the west
channel at (589, 1,727) um to the entry registers at the east edge (x =
1,437 um). Their margins of 0.125 to 0.137 ns need no action.

3.1.2 Setup in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

=== ============ ======= ==================== ============= =============== ======
No. Check        Slack   Startpoint, endpoint Largest cell  Largest wire    Skew
=== ============ ======= ==================== ============= =============== ======
1   output setup 16.1737 ``scan_lockup_1/Q``  start         ``scan_out[0]`` -0.047
                         ``scan_out[0]``      dllrq_1 0.379 0.001
2   output setup 16.1738 ``scan_lockup_7/Q``  start         ``scan_out[6]`` -0.046
                         ``scan_out[6]``      dllrq_1 0.378 0.001
3   output setup 16.1836 ``scan_lockup_3/Q``  start         ``scan_out[2]`` -0.047
                         ``scan_out[2]``      dllrq_1 0.370 0.001
4   output setup 16.1900 ``scan_lockup_4/Q``  start         ``scan_out[3]`` -0.047
                         ``scan_out[3]``      dllrq_1 0.368 0.001
5   output setup 16.1923 ``scan_lockup_6/Q``  start         ``scan_out[5]`` -0.042
                         ``scan_out[5]``      dllrq_1 0.368 0.001
=== ============ ======= ==================== ============= =============== ======

The scan outputs are launched by the chains' lockup latches, which open at
the falling edge (20 ns into the 40 ns shift period), and the scan output
budget is 3.0 ns. Over 16 ns remain.

3.1.3 Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All four modes list the same five endpoints. Shift mode differs from the
others only in the fifth decimal (0.028783 ns for path 1).

=== =========== ====== =================================================== =============== ============================== ======
No. Check       Slack  Startpoint, endpoint                                Largest cell    Largest wire                   Skew
=== =========== ====== =================================================== =============== ============================== ======
1   hold        0.0288 ``u_bist/u_march/mem_addr[2]$_SDFFE_PP0P_/Q``       start           ``net27011``                   -0.015
                       ``u_banks/g_bank[3].u_sram/u_macro/A_BIST_ADDR[2]`` sdfrbpq_1 0.168 0.014
2   output hold 0.0654 ``u_out/out_data[63]$_DFFE_PP_/Q``                  start           ``net8104``                    +0.088
                       ``out_data[63]``                                    sdfrbpq_1 0.142 0.001
3   output hold 0.0682 ``u_out/out_data[62]$_DFFE_PP_/Q``                  start           ``net8103``                    +0.093
                       ``out_data[62]``                                    sdfrbpq_1 0.147 0.001
4   hold        0.0768 ``u_bist/u_march/mem_addr[4]$_SDFFE_PP0P_/Q``       start           ``net27003``                   -0.005
                       ``u_banks/g_bank[3].u_sram/u_macro/A_BIST_ADDR[4]`` sdfrbpq_1 0.212 0.013
5   hold        0.0790 ``u_sorter/entry_key[31][34]$_DFFE_PP_/Q``          start           ``u_sorter/entry_key[31][34]`` +0.125
                       ``u_sorter/threshold_key[30]$_DFFE_PP_/SCD``        sdfrbpq_1 0.153 0.001
=== =========== ====== =================================================== =============== ============================== ======

Paths 1 and 4 run from the march engine's address registers, placed at the
south edge below bank 3, through one ``buf_2`` to bank 3's BIST address
pins. They are limited by the SRAM's hold time (0.240 and 0.243 ns), which
with the 0.05 ns hold uncertainty takes nearly all of the 0.30 ns path. Their
margins are 0.029 and 0.077 ns. A delay cell (``sg13g2_dlygate4sd3_1``) at
each BIST address pin of bank 3 would be tried first, since these pins have
7.7 to 7.8 ns of setup slack at the slow corner.

Paths 2 and 3 are limited by the lane boundary's output hold budget (0 ns
against the mean clock arrival). The output registers are clocked 0.088 to
0.093 ns before the reference register, and with the 0.05 ns uncertainty
this leaves 0.065 and 0.068 ns over the register and its output buffer. A
delay cell between each of ``out_data[63:62]`` and its output buffer would
be tried first, since their output setup slack is 3.67 to 3.69 ns.

Path 5 is a scan stitch between two sorter registers about 12 um apart,
wired from Q to SCD, whose clock leaves are 0.125 ns apart with the capture
later. The margin is 0.079 ns. A delay cell on the stitch would be tried
first (the SCD pin has 7.67 ns of setup slack in func mode and more at the
shift period), or else a restitch to a register on the same leaf.

3.2 Top (top-24)
^^^^^^^^^^^^^^^^

3.2.1 Setup at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The func, capture, bist and tap modes list the same five paths.

=== ===== ====== ========================================================= ============================ ========================== ======
No. Check Slack  Startpoint, endpoint                                      Largest cell                 Largest wire               Skew
=== ===== ====== ========================================================= ============================ ========================== ======
1   setup 0.1613 ``u_frame_build/g_lane[2].end_write$_SDFF_PP0_/Q``        ``u_frame_build/place10204`` ``u_frame_build/net9916``  -0.004
                 ``u_frame_build/g_lane[2].slice_count[0]$_SDFFE_PP0P_/D`` buf_2 0.934                  0.449
2   setup 0.2785 ``u_frame_build/_8384_/Q``                                start                        ``u_frame_build/net11658`` -0.303
                 ``u_frame_build/write_data[4]$_DFF_P_/D``                 sdfrbpq_1 1.202              0.189
3   setup 0.2904 ``u_frame_build/g_lane[2].end_write$_SDFF_PP0_/Q``        ``u_frame_build/_7704_``     ``u_frame_build/net10203`` -0.194
                 ``u_frame_build/g_lane[0].slice_count[4]$_SDFFE_PP0P_/D`` a221oi_1 1.471               0.145
4   setup 0.3075 ``u_frame_build/_8384_/Q``                                start                        ``u_frame_build/net11658`` -0.261
                 ``u_frame_build/write_data[0]$_DFF_P_/D``                 sdfrbpq_1 1.202              0.189
5   setup 0.3129 ``u_frame_build/g_lane[2].end_write$_SDFF_PP0_/Q``        ``u_frame_build/_7704_``     ``u_frame_build/net10203`` -0.194
                 ``u_frame_build/g_lane[0].slice_count[7]$_SDFFE_PP0P_/D`` a221oi_1 1.471               0.145
=== ===== ====== ========================================================= ============================ ========================== ======

Path 1 is limited by wire across the frame buffer's SRAM pair, which spans
x = 2,328 to 3,720 um. From ``end_write`` of lane 2 at x = 3,629 um the path
goes west to ``_4351_`` at x = 2,160 um and east again to ``_7577_`` at
x = 3,739 um before it reaches ``slice_count[0]`` at x = 3,521 um. On the
way ``place10204`` (``buf_2``) drives 296 fF in 0.934 ns, and
``net9916`` (a ``buf_4`` with 562 fF over about 1.5 mm) takes 0.449 ns. Both
registers sit on one clock branch, so the skew is small. The margin is
0.161 ns.

Paths 2 and 4 start at ``_8384_``, a single-drive register at x = 3,572 um
that drives 198 fF with a 1.24 ns slew (1.202 ns from its clock). Four
single- and double-drive placement buffers of 0.77 to 1.06 ns each then
carry the signal to the multiplexers before ``write_data`` at x = 2,210 um,
and the capture branch runs 0.26 to 0.30 ns earlier than the launch branch.
The margins are 0.279 and 0.308 ns.

Paths 3 and 5 start at the same ``end_write`` and reach lane 0's slice
counters at x = 1,708 um, 1.9 mm to the west, through an ``a221oi_1`` of
1.471 ns, with the capture clock 0.194 ns early. The margins are 0.290 and
0.313 ns.

3.2.2 Setup in shift mode
~~~~~~~~~~~~~~~~~~~~~~~~~

=== ============ ======= ============================================= =============== ============ ======
No. Check        Slack   Startpoint, endpoint                          Largest cell    Largest wire Skew
=== ============ ======= ============================================= =============== ============ ======
1   output setup 4.0895  ``u_tap/tdo$_DFF_NN0_/Q``                     start           ``tdo``      -0.029
                         ``tdo``                                       dfrbpq_1 0.298  0.001
2   latch setup  16.9046 ``u_downlink/window_data[17]$_DFFE_PP_/Q``    start           ``net12495`` -0.349
                         ``scan_lockup_3/D``                           sdfrbpq_2 0.946 0.363
3   setup        17.0933 ``scan_lockup_4/Q``                           start           ``net12503`` -0.400
                         ``u_bist/u_engine/state[0]$_SDFFE_PP0P_/SCD`` dllrq_1 0.778   0.135
4   latch setup  17.1635 ``u_uplink/header_part[25]$_DFF_P_/Q``        start           ``net12474`` -0.355
                         ``scan_lockup_2/D``                           sdfrbpq_2 0.776 0.437
5   latch setup  17.4457 ``u_uplink/words_left[7]$_DFFE_PP_/Q``        start           ``net12472`` -0.251
                         ``scan_lockup_1/D``                           sdfrbpq_2 0.647 0.473
=== ============ ======= ============================================= =============== ============ ======

Path 1 is limited by the TAP output budget. ``tdo`` changes at the falling
edge of tck, so it has half of the 50 ns period, of which the budget of 40%
of tck takes 20 ns. Paths 2 to 5 enter or leave the top's lockup latches
across clock branches 0.25 to 0.40 ns apart, with over 16 ns to spare at the
shift period.

3.2.3 Hold at the fast corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All five modes list the same five endpoints. Shift mode differs from the
others only in the fifth decimal (0.060502 ns for path 1).

=== ===== ====== ======================================================= ========================================== ========================================= ======
No. Check Slack  Startpoint, endpoint                                    Largest cell                               Largest wire                              Skew
=== ===== ====== ======================================================= ========================================== ========================================= ======
1   hold  0.0605 ``u_frame_build/write_data[11]$_DFF_P_/Q``              ``u_frame_buf/g_half[0].u_sram/hold12755`` ``u_frame_buf/g_half[0].u_sram/net11522`` +0.010
                 ``u_frame_buf/g_half[0].u_sram/u_macro/A_DIN[11]``      dlygate4sd3_1 0.245                        0.007
2   hold  0.0639 ``u_bist/u_engine/mem_addr[7]$_SDFFE_PP0P_/Q``          start                                      ``u_frame_buf/net12422``                  +0.013
                 ``u_frame_buf/g_half[0].u_sram/u_macro/B_BIST_ADDR[7]`` sdfrbpq_1 0.197                            0.019
3   hold  0.0723 ``u_frame_build/write_data[21]$_DFF_P_/Q``              start                                      ``ring_write_data[21]``                   +0.022
                 ``u_frame_buf/g_half[0].u_sram/u_macro/A_DIN[21]``      sdfrbpq_1 0.256                            0.025
4   hold  0.0751 ``u_bist/u_engine/mem_addr[7]$_SDFFE_PP0P_/Q``          start                                      ``u_frame_buf/net12422``                  +0.013
                 ``u_frame_buf/g_half[0].u_sram/u_macro/A_BIST_ADDR[7]`` sdfrbpq_1 0.197                            0.025
5   hold  0.0783 ``u_frame_build/g_store[3].store[0][28]$_DFFE_PP_/Q``   start                                      ``u_frame_build/g_store[3].store[0][28]`` +0.119
                 ``u_frame_build/g_store[3].store[4][36]$_DFFE_PP_/SCD`` sdfrbpq_1 0.149                            0.001
=== ===== ====== ======================================================= ========================================== ========================================= ======

Paths 1 and 3 run from the frame builder's ``write_data`` registers, placed
about 100 um west of frame buffer half 0, to its ``A_DIN`` pins. They are
limited by the SRAM's hold time (0.341 and 0.321 ns) and the 0.05 ns hold
uncertainty. Path 1 already holds one ``sg13g2_dlygate4sd3_1`` (0.245 ns)
from the flow's hold repair, and path 3 holds none. The margins are 0.060
and 0.072 ns. A further delay cell at each ``A_DIN`` pin of half 0 would be
tried first, since ``A_DIN[11]`` and ``A_DIN[21]`` have 7.47 and 7.19 ns of
setup slack. A useful-skew offset on the ``write_data`` registers would
cost hold on the scan stitch into them, which has 0.147 ns at its worst
(``write_data[48]``).

Paths 2 and 4 run from the BIST engine's ``mem_addr[7]`` to both BIST
address pins of half 0. They are limited by the SRAM's hold time (0.356 and
0.355 ns) against the register (0.197 ns) and three buffers, the last of
them the address-pin buffer that top-24 added. The margins are 0.064 and
0.075 ns. A delay cell at each of the two pins would be tried first, since
they have 7.3 ns of setup slack.

Path 5 is a scan stitch between two registers of ``g_store[3]`` 10 um apart,
whose clock leaves are 0.119 ns apart with the capture later. The margin is
0.078 ns. A delay cell on the stitch would be tried first, since the SCD pin
has 7.81 ns of setup slack.

3. Checks of the script
^^^^^^^^^^^^^^^^^^^^^^^

The script fails when a session's worst slack differs from sign-off's
figure, and when a check can't run. Each case below was run once on a bad
input and failed with exit status 1.

=============== ========================================= =========================================================
Session         Bad input                                 Result
=============== ========================================= =========================================================
Lane func setup The fast corner's SPEF (``--spef``)       ``here 0.2164 ..., sign-off 0.0875``, FAIL
Lane func hold  A copy of ``report.json`` with 0.0290     ``here 0.0288 ..., sign-off 0.0290``, FAIL
                (``--report``)
Top func hold   A SPEF that does not exist                ``missing .../none.spef``, FAIL
Top func hold   A SPEF cut to 2,000 bytes                 ``STA-1670 ... syntax error``, ``openroad exited 1``, FAIL
Lane func setup Sign-off's ``sta.log`` replaced by an     ``unparsed line: [WARNING ORD-2056] ...``, FAIL
                empty file (``--signoff``)
=============== ========================================= =========================================================

A line that openroad prints without the script's tag is accepted only where
sign-off's own session of that mode and corner printed it too. The libraries
and SDC that ``report.json`` lists by hash must be unchanged, which covers
``constraints/roi_lane.sdc``, ``constraints/roi_top.sdc`` and the lane's
Liberty views but not ``constraints/roi_modes.sdc``, which the report does
not list.

4. Not covered
^^^^^^^^^^^^^^

Hold at the slow corner and both checks at the typical corner were not
listed, although sign-off times them. None of the changes named above was
tried. The common-path pessimism is read from the timer's full report of
each endpoint, since the timer gives it no command of its own.
