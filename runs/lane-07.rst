.. ============================================================================
.. lane-07.rst    Lane with a 200 um routing channel beside each pair
.. ============================================================================

lane-07: a routing channel beside each bank pair
================================================

A 200 um strip of the logic column next to each pair was blocked for cells,
as a channel for the upright nets between the bands. The floorplan generator
counted the channel as blocked, so the lane grew to 1328.64 x 1852.2 um at the
same 52% utilization.

Global routing after the tree still overflowed, over the banks::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          165438        122434           74.01%             1 /  3 / 1314
    Metal3          286903        180180           62.80%             6 /  1 / 513
    Metal4          409173        174129           42.56%             1 /  3 / 4431
    Metal5          487991        104764           21.47%             6 /  1 / 170
    Total          1349505        581507           43.09%            14 /  8 / 6428

About 120 nets were routed upright over a pair (each crossing costs one
overflow on every gcell edge of the pair's 400 um). Of the 490 nets with pins
east of the column on both sides of a pair, most are the registered read data
of banks 0 and 3 (``rd_data``), whose loads are in the readout band, and the
write data of banks 1 to 3 from the binner. The rest of the column beside the
channel still held the ROI matcher, whose traffic to the readout band took
channel capacity. The Metal2 region adjustment meant for the channel was set
at floorplan and did not reach the global router.

A first clock-balancing step (``flow/common/clock_balance.tcl`` of commit f1face1, since removed, which delays
early subtrees by chains of clock buffers) brought the register arrivals to
2.77 to 2.98 ns with 108 buffers. The setup slack after the tree and repair was
+0.083 ns, with 232 hold buffers.

Run time: global routing 26 minutes at 8 threads.
