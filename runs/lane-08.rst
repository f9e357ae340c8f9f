.. ============================================================================
.. lane-08.rst    Lane with full-width pair blockages and a tall output band
.. ============================================================================

lane-08: pairs blocked over the full lane width
===============================================

Each bank pair was blocked for placement over the full core width, so that
the whole strip west of a pair became a routing channel (613 um wide), and
the lane grew to 1412.64 x 1988.28 um at 52%. The output band kept the
30-row minimum of lane-06.

Global routing was stopped at its 20th extra iteration with 12,692 overflows,
more than before. The overflow sat over the lower pair (upright, capacity 0)
and at the west end of the output band. The output band of 113 um offered
about 160,000 um2 for 18,000 um2 of its own cells, and global placement had
filled it with ROI matcher, sorter and decoder cells whose nets to the readout
band then crossed the pair::

    over the lower pair:  u_readout/... 1,799   secded decoders 973   bank pins 935
    output band west end: sorter nets 530   bank pins 266   decoders 227

The next run keeps the full-width pairs and sizes the output band for its
own units again (12 rows, 45.36 um).

Clock balancing (``flow/common/clock_balance.tcl`` of commit f1face1, since removed) was tried again on this
placement. Without it the register arrival ran from 2.69 to 3.06 ns (1st
percentile to maximum, median 2.77 ns). Each pass that delayed the early
subtrees also slowed the latest one through the added load, so after five
passes and 330 buffers the arrivals ran from 3.15 to 3.37 ns. The spread
fell by 0.15 ns for 0.5 ns more insertion delay, which the 5.1 ns budget over
both levels cannot spare, so the lane's tree is left as the tree builder
makes it.
