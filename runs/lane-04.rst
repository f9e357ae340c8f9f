.. ============================================================================
.. lane-04.rst    Lane placed with the pipelined sorter
.. ============================================================================

lane-04: lane with the pipelined sorter
=======================================

The lane was placed from the RTL of commit 357280c, with the one-insert-per-
cycle sorter, ``lane_id`` registered and the time base registered twice in
the lane. Timing was read at the slow corner with 5% derates and 0.26 ns of
setup uncertainty, with an ideal clock, before hold repair::

    cells: 39424 logic (no buffers or ties), 7249 buffers, 7176 flops
    standard-cell area: 939600 um2
    setup WNS (slow): 0.332 ns
    setup TNS (slow): 0.0 ns
    u_binner/class_word[49]$_DFF_P_/D (sg13g2_sdfrbpq_1)    8.05    7.72    0.33 (MET)

The binner's extension path, which failed by 0.81 ns in lane-02, now starts
at the second time-base register and has 0.33 ns to spare. The sorter's
registered compare does not appear among the worst paths. Hold at placement
is -0.62 ns on 119 endpoints and is left to the repair after the tree.

============================ ========== ==========
Figure                       lane-02    lane-04
============================ ========== ==========
Setup WNS, slow corner       -0.809 ns  +0.332 ns
Setup TNS                    -1.3 ns    0
Logic cells                  38,551     39,424
Flops                        7,038      7,176
Standard-cell area           0.912 mm2  0.940 mm2
============================ ========== ==========

The picture ``lane-04-placed.png`` colours the cells by unit: ingest olive,
binner red, sorter brown, readout navy, ROI matcher green, lane output cyan,
BIST grey and the bank interface orange, with the banks under pink
keep-outs.
