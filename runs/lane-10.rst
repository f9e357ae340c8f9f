.. ============================================================================
.. lane-10.rst    Lane with an escape strip and an east channel
.. ============================================================================

lane-10: first lane without global-route overflow
=================================================

Two routing-only strips were added to lane-09. A 20-row (75.6 um) strip
between the output band and bank 3, blocked for cells, carries the nets
between the band and the west channel. A 48 um channel between the banks and
the east core edge gives the east ends of the bands a short path past the
pairs. The top's south band was also given its true height (100 rows) in the
lane's 5:2 solution, so the lane became 1473.12 x 2007.18 um, with the
placeable area of 1,604,311 um2 holding the 832,837 um2 of scan-inserted cells at
51.9%.

Global routing after the tree finished without overflow, and its antenna
repair ended with no violation::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          186522        118386           63.47%             0 /  0 /  0
    Metal3          364470        167290           45.90%             0 /  0 /  0
    Metal4          514580        189816           36.89%             0 /  0 /  0
    Metal5          616238        116669           18.93%             0 /  0 /  0
    Total          1681810        592161           35.21%             0 /  0 /  0

============================ ========== ========== ========== ==========
Figure                       lane-06    lane-07    lane-09    lane-10
============================ ========== ========== ========== ==========
Lane outline (um)            1285x1784  1329x1852  1413x1988  1473x2007
Global-route overflow        8,856 (a)  6,428      5,961 (b)  0
Setup WNS after tree, slow   +0.062 ns  +0.083 ns  +0.023 ns  +0.082 ns
Hold buffers                 248        232        305        278
Register clock arrival (c)   2.24-2.75  2.77-2.98  2.62-3.05  2.63-3.08
============================ ========== ========== ========== ==========

(a) placed, before the tree. (b) stopped at the 15th extra iteration.
(c) ns at the slow corner from ``clk``, 1st percentile to maximum, with
placement-based wire estimates; lane-07 with the balancing step.

Global routing took 409 s at 8 threads. The picture ``lane-10-placed.png``
colours the cells by unit as in lane-04. The banks lie under the pink
keep-outs, which span the full width with the channels west and east of the
pairs.
