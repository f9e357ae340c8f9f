.. ============================================================================
.. lane-19.rst    Buffers at both ends of the long antenna nets; lane signed off
.. ============================================================================

lane-19: buffers beside far pins, the lane signed off
=====================================================

Lane-19 is the lane of lane-16 (the second ECO round, ``build/roi_lane/eco2``)
with the stage ``make lane-eco-pins`` (``flow/common/eco_pins.tcl``, list
``flow/roi_lane/pin_buffers.txt``, 14 threads, flow of commit 6ccca74). It
is the lane that the top, the views and sign-off now take (``LANE_FINAL``).

1. The stage
------------

Lane-16 kept one slew miss and four antenna nets on Metal2. Each antenna
net runs 430 to 525 um between two groups of pins, and the Metal2 of the
long wire joined a small gate (0.18 to 0.24 um2) before any via up to the
driver:

============================== ============================ =========== ===========
Net                            Ends                         Length      Ratio
============================== ============================ =========== ===========
net8063                        u_out/out_data[21] to the    518 um      571.9
                               output buffer output8064
u_sorter/entry_upper[14][7]    sorter entry 14 to entry 13  456 um      402.9
net31292                       binner fanout buffer to its  430 um      356.1
                               fill counters
table_window[2]                its register at the south    525 um      243.6
                               edge to the ROI match
============================== ============================ =========== ===========

Three rounds of diodes in the route stage had left the count at 4. The
diodes of table_window[2] stood 50 to 100 um from its pins.

Three versions of the stage were run:

1. A buffer beside each failing pin alone, cells free in legalization: the
   legalizer moved placed cells (563.8 um of displacement in all) without
   their wires, and the detailed route stopped with ``checkConnectivity
   break`` on the moved cells' nets, then signal 11.
2. The same with every placed cell locked while the buffers are
   legalized: 0 routing violations, but the stage's own antenna check
   found two nets, net8063 at u_out/_233_/A (426.5) and table_window[2] at
   u_readout/u_match/_13468_/A (380.2). The rerouted long wire had joined
   another small gate of the same net.
3. An sg13g2_buf_8 (input gate 0.7254 um2) for each group of pins at both
   ends of each net, nine buffers with the slew buffer of lane-18, placed
   cells locked: the long wires then join only the drivers and buf_8
   inputs. The legalizer placed the buffers 4.5 to 139.8 um from their
   requested places (the output buffer's in the dense output band); the
   detailed route reached 0 violations, and the stage's antenna check found
   0 nets. This is lane-19.

Every path through the buffered pins had 1.74 ns or more of setup slack at
the slow corner on lane-18's extraction before the edit.

2. Sign-off
-----------

Sign-off of lane-19, every check, ``--record`` (``make signoff-lane`` at 7
threads, about 67 minutes), func mode at the slow corner unless stated;
lane-16's figures in brackets:

=================================== ==========================================
Figure                              lane-19 (lane-16)
=================================== ==========================================
Verdict                             **SIGNOFF PASS roi_lane**, 28 checks pass
Setup WNS slow / typ / fast         +0.088 / +0.763 / +0.901 ns (+0.084 / +0.765 / +0.902 ns)
Hold WNS slow / fast                +0.167 / +0.029 ns (+0.168 / +0.029 ns)
Slew misses                         0, worst bank 3's A_ADDR[0] 0.553 ns against 0.595 (1)
Capacitance misses                  0 (0)
Antenna nets                        0 (4)
Clock latency, register skew, slow  1.789 ns, 0.239 ns (1.791, 0.238 ns)
Clock-pin slew at typical           49.8 ps (49.8 ps)
Port registers off the mean         0.142 ns (0.143 ns)
Power (full-rate workload), IR drop 88.0 mW, 0.09% (88.0 mW, 0.09%)
Cell area, utilization              1.061 mm2, 57.0% of the core (the same)
DRC, LVS, routing                   pass, pass, 0 violations (the same)
=================================== ==========================================

The first sign-off run of lane-19 (inside ``make signoff``) passed every
item and failed antenna and electrical only on their pending rows, which
nothing failed under any more; the rows were removed and the run repeated
with the same figures and a PASS. The all-bank BIST power run was not
repeated on lane-19; on lane-16, whose cells differ by the nine buffers,
it gave 75.4 mW, under the workload's 88.0 mW.

Level checks on the final database (``make level-checks``): 60,388 cells,
utilization 66.1% (output band 76.0%, readout 65.4%, ingest 66.3%), hold
buffers 0.37% of cell area, eight chains of 896 to 897 flops (0.11%).

3. Left
-------

The strict antenna check (``tests/cases/strict_antenna.py``, on the top's
GDS with the lanes) finds no gate on the four nets any more. It still marks
three gates inside banks 0 and 1 near their address pins (ratios 234.3,
225.3 and 211.7), which the kit's deck and sign-off pass.
