.. ============================================================================
.. lane-06.rst    Lane with taller bands and a wider bank strap pitch
.. ============================================================================

lane-06: taller bands and fewer bank straps
===========================================

The first two fixes taken from lane-05 were a minimum of 30 rows (113.4 um)
for every band that faces a bank's pin edge, where the output band had 45 um,
and a Metal5 bank strap pitch of 30 um instead of 20 um. The lane outline did
not change (1284.96 x 1784.16 um), since the other bands gave up the height.
The RTL is that of commit ac0cc18.

Global routing of the placed lane still overflowed::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          149844        110499           73.74%             1 /  3 / 1994
    Metal3          260925        169719           65.05%             5 /  1 / 705
    Metal4          370393        159753           43.13%             1 /  3 / 5948
    Metal5          442633        117361           26.51%             6 /  1 / 209
    Total          1223795        557332           45.54%            13 /  8 / 8856

The overflow is upright (Metal4 and Metal2). Counting from the placed DEF the
nets whose pins lie on both sides of a horizontal cut gives 650 to 1,050 nets
at every cut through a bank pair. All of them must pass the pair in the
485 um logic column west of it, which holds cells as well and offers about
1,200 upright tracks after the global router's derating. The router then
routes the rest straight over the banks, where no upright track exists.

The clock tree was built on this placement. Setup closed after the tree
(+0.062 ns) and hold repair added 248 buffers. The register clock arrival ran
from 2.24 to 2.75 ns (1st percentile to maximum) at the slow corner: the H-tree's
branch points for the north-east quadrant fall inside the upper pair and were
moved to its south-west corner, so the leaves of the north-east ingest band
hang off 600 um wires and arrive 0.4 ns late.

Not run: detailed routing.
