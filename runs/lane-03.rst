.. ============================================================================
.. lane-03.rst    Lane through the clock tree: skew and congestion
.. ============================================================================

lane-03: lane through the clock tree
====================================

The lane was taken through synthesis, placement, the clock tree and post-tree
repair from a working copy of the RTL with the pipelined sorter but before
``lane_id`` and the time base got their registers, with the default ABC
script and ``ROI_WINDOWS`` = 8. The floorplan generator sized the lane at 1284.96 x
1776.60 um for a 5:2 die, with the banks flush east in back-to-back pairs and
a logic column 485.76 um wide to their west.

Setup closed at placement and stayed closed after the tree. The results are
given in the table below.

============================ ============ =================
Figure                       Placed       After tree+repair
============================ ============ =================
Setup WNS, slow corner       +0.034 ns    +0.071 ns
Setup TNS                    0            0
Hold WNS                     not repaired +0.028 ns
Hold buffers                 0            266
Logic cells                  39,367       39,893
Buffers                      7,026        9,232
Standard-cell area           0.932 mm2    1.026 mm2
============================ ============ =================

Two items stay open from this run. The register clock arrival in the lane
spreads from 2.03 to 2.69 ns at the slow corner, which is 0.66 ns and more than
the 0.6 ns that both levels share, and the mean insertion delay of 2.25 ns is
over the 1.8 ns planned for the lane. The north ingest band is clocked late.
Global routing before the tree counted 8,280 overflows, 5,278 of them on
Metal4, where north-south traffic is squeezed into the logic column beside
the banks.

Not run: routing, DRC, antenna, IR drop.
