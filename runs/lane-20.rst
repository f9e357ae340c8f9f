.. ============================================================================
.. lane-20.rst    Antenna diodes beside three bank pins; lane signed off
.. ============================================================================

lane-20: diodes beside three bank pins, the lane signed off
===========================================================

Lane-20 is lane-19 with three antenna diodes (sg13g2_antennanp) beside
SRAM pins, made by the same stage ``make lane-eco-pins``
(``flow/common/eco_pins.tcl``, lists ``flow/roi_lane/pin_buffers.txt`` and
``flow/roi_lane/pin_diodes.txt``, 10 threads, flow of commit 53f5213).

1. The cause
------------

The strict antenna check (``tests/cases/strict_antenna.py``, a diode
counted only on the metal levels that already join it) on top-12's GDS
marked three gates inside the lane's banks, which the kit's deck passes
because the net's driver joins through a higher metal. Each marker was
traced to its pin by probing the gate polygon's net in the SRAM's own
layout (KLayout netlist probe, cell RM_IHPSG13_1P_512x64_c2_bm_bist,
from the marker's place and the bank's placement):

=========== ============================ =======
Ratio       Pin                          Net
=========== ============================ =======
234.3       bank 1 A_ADDR[5]             u_banks/g_bank[1].u_sram/channel_repeater_711_net30947
225.3       bank 0 A_BIST_ADDR[4]        u_banks/g_bank[0].u_sram/channel_repeater_567_net30803
211.7       bank 1 A_ADDR[7]             u_banks/g_bank[1].u_sram/net27087
=========== ============================ =======

2. The stage
------------

The nine buffers of lane-19 were placed again as before (same places,
4.5 to 139.8 um from the requested ones), then the three diodes at their
pins, with every placed cell locked; the legalizer's total displacement
rose from 371.0 to 423.8 um. The buffers' nets and the three diodes' nets
lost their wires and were routed again: 0 routing violations, 0 antenna
nets in the stage's own check. The stage took 8 minutes, 15 with the
report and GDS.

The lane's views written from it differ from lane-19's only in the area
(2205503.000 against 2205502.750 um2) and by at most 0.04 ps in a few
table values; the LEF is the same byte for byte.

3. Sign-off
-----------

``signoff run signoff/roi_lane.toml`` (4 threads): **SIGNOFF PASS
roi_lane**, 28 checks passed. Figures (functional mode; slack at the
corner named):

================================= ===================
Setup slack, slow                 +0.087 ns
Hold slack, fast                  +0.029 ns
Clock latency / skew, slow        1.789 / 0.239 ns
Clock slew                        49.8 ps
Power, workload                   88.0 mW
IR drop (static)                  0.09% (1.13 mV)
Cell area / utilization           1,060,860 um2 / 57.0%
Wire length / vias                4,491,295 um / 418,863
Routing and DRC violations        0 / 0
================================= ===================

Not run here: the strict antenna check on the lane's GDS alone (the
top's run with lane-20 reads it inside the top); the all-bank BIST power
run (lane-16's 75.4 mW stands, below the workload's).
