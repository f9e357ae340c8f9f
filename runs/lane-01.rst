.. ============================================================================
.. lane-01.rst    First placed lane: the sorter's insert path
.. ============================================================================

lane-01: first placed lane
==========================

The first full-size lane was taken through synthesis, floorplan and detailed
placement with the RTL as first integrated (one-cycle sorter insert,
``ROI_WINDOWS`` = 12, ``ABC_AREA`` = 1, hierarchical synthesis, scan flops
swapped in and eight chains stitched). Timing was read at the slow corner with
5% derates and 0.26 ns of setup uncertainty, with an ideal clock.

The placed lane missed setup by 0.99 ns, and every one of the 1,556 failing
endpoints was in the sorter. The report shows the same path throughout::

    cells: 55679 logic (no buffers or ties), 9641 buffers, 7623 flops
    standard-cell area: 1035879 um2
    u_sorter/entry_key[1][91]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    8.10    9.09   -0.99 (VIOLATED)
    Startpoint: u_readout/queue[0][43]$_DFFE_PP_
    Endpoint: u_sorter/entry_key[1][91]$_DFFE_PP_

The path runs from the readout's queue head through the 32 parallel 36-bit
compares, the duplicate OR-tree and the accept decision, which then fans out
to about 1,700 entry flops through their shift multiplexers, in 28 logic
levels. The insert could not be made single-cycle by sizing alone.

The lane also counted about 56,000 logic cells against the 18,000 planned, so
``ROI_WINDOWS`` was set to 8, the allowed value nearest the plan.

The sorter was rebuilt with a registered compare (lane-02 and lane-04).
Global routing on this placement, before the clock tree, showed 7,931
overflows (Metal4 3,672), which was left to be watched.

============================ ==========
Figure                       lane-01
============================ ==========
Setup WNS, slow corner       -0.99 ns
Setup TNS                    -610.9 ns
Failing endpoints            1,556
Logic cells                  55,679
Flops                        7,623
Standard-cell area           1.036 mm2
============================ ==========

Not run: clock tree, routing, hold, DRC.
