.. ============================================================================
.. top-21.rst    The top's ECO stage with its own antenna check (top-21 to top-23)
.. ============================================================================

Top-21 to top-23: antennas judged by the ECO stage itself
=========================================================

Each run takes top-17's routed database (the top of ``runs/top-16.rst``,
on lane-20's views and GDS) through the ECO stage (``make top-eco``, 4
threads) and signs it off (``make signoff-top``, 6 or 7 threads). They
differ only in the ECO stage.

1. Top-21: diodes where the check finds them
--------------------------------------------

From top-16 to top-20 each round of listed diodes mended the nets that it
named, and the ECO's detailed route left one other net over the antenna
rule somewhere else on the top. Commit a9a21de gives the stage (flow/common/eco.tcl, used by the top alone) up to
three rounds after its own route: ``check_antennas``, a diode beside each
pin that the report marks as violated, the other cells locked while the
diodes are legalized, and a route of the diodes' nets only. The listed
diode beside ``u_uplink/place11755/A`` (a repair cell's name) was taken
out of ``flow/roi_top/eco_diodes.txt``.

On top-21 the ECO's route left net13497 at ``u_uplink/place11755/A``, as
on top-19; the first round put ``eco_route_diode_0_0`` beside it, and the
check after the round's route read no net. Sign-off: 29 checks passed and
antenna failed only because its pending row had nothing left under it
(``nothing fails under the pending row roi_top:antenna``); setup +0.168
ns, hold +0.059 ns at the fast corner. Netlist
simulations pass. Flat timing was started and stopped for top-22.

2. Top-22: SIGNOFF PASS roi_top
-------------------------------

Commit 3d3509c removes the antenna pending row and adds a diode beside the
first half's A_BIST_ADDR[8]: top-20's strict antenna check (run on
top-20's GDS in this session) marked two gates of one net inside that
SRAM at ratio 227.5, which KLayout's netlist extraction over GatPoly to
Metal4 of the kit's GDS of the macro joined to the A_BIST_ADDR[8] pin
shape. The ECO's route left no antenna net, so no round ran.

Sign-off (commit 930b09b records its figures in runs/signoff.csv):
**SIGNOFF PASS roi_top**, 30 checks passed, none failed or pending.

====================================== ==============================================
Figure                                 Top-22
====================================== ==============================================
Setup WNS, func, slow                  +0.162 ns (g_lane[2].end_write to slice_count[0])
Hold WNS, func, fast / typical / slow  +0.058 / +0.079 / +0.109 ns (write_data[11] to A_DIN[11])
Antenna nets (sign-off)                0
Static IR drop                         0.573% VDD (6.88 mV), 0.549% VSS, limit 1%
Power                                  395.2 mW, with the lanes' own runs
Mean register clock arrival, slow      4.018 ns; skew 0.314 ns over the top's registers
Clock-pin slew (typical)               141.0 ps (limit 150)
Port registers off the mean arrival    0.168 ns at most (limit 0.5)
Cell area, wire                        414,090 um2; 3,163,780 um
====================================== ==============================================

Flat timing over both levels (``make flat-timing``): every mode and
corner met, setup +0.087 ns and hold +0.109 ns at the slow corner, hold
+0.029 ns at the fast; insertion 4.464 ns and skew 0.419 ns at the slow
corner, 2.063 ns and 0.313 ns at the fast (limits 5.1 and 0.6 ns). The
netlist simulations pass (every chain of both levels, the four-state
reset, BIST through the TAP). Level checks: lane 66.1% utilization, hold
buffers 0.37% of cell area, chains 896 to 897 flops; top 17.4%, hold
buffers 1.79%, chains of 759 flops.

The strict antenna check (``tests/cases/strict_antenna.py``) failed on
top-22's GDS: 10 markers on 2 gates of one net inside the first half's
SRAM, ratio 205.6, at (2669.63, 177.46) to (2669.76, 180.04) on the die.
Traced as above, the net reaches the macro's edge at the B_ADDR[5] pin
shape, which no list had named and no ECO edit had touched: the detailed
route reroutes neighbours of the nets it routes while it mends spacing.

3. Top-23: a diode at every address pin
---------------------------------------

The strict check found a new address net over the limit after nearly every
round that listed the last one (top-12 to top-22). ``eco_edit.tcl`` now
puts a diode beside each of the 72 address pins of the two SRAMs (A_ADDR,
B_ADDR, A_BIST_ADDR and B_BIST_ADDR, 9 bits each), and the list's address
lines go.

The ECO's route left three nets over the rule (``frame_read_data[10]``,
``u_frame_build/net10448``, ``u_frame_buf/net13690``); the first round put
a diode beside each reported pin and the check after its route read none.
Sign-off (commit bad3f21): **SIGNOFF PASS roi_top**, 30 checks passed.

====================================== ==============================================
Figure                                 Top-23
====================================== ==============================================
Setup WNS, func, slow                  +0.145 ns (g_lane[2].end_write to slice_count[0])
Hold WNS, func, fast / typical / slow  +0.063 / +0.087 / +0.123 ns (write_data[11] to A_DIN[11])
Antenna nets (sign-off)                0
Static IR drop                         0.573% VDD (6.88 mV), 0.549% VSS, limit 1%
Power, full-rate workload              395.2 mW, with the lanes' own runs (87.96 mW each)
Power, all-bank BIST run               383.3 mW (``--only power -D power_run=bist_traffic``)
Mean register clock arrival, slow      4.022 ns; skew 0.306 ns over the top's registers
Clock-pin slew (typical)               141.0 ps (limit 150)
Port registers off the mean arrival    0.165 ns at most (limit 0.5)
Cell area, wire                        414,434 um2; 3,164,891 um
====================================== ==============================================

Flat timing over both levels: every mode and corner met, setup +0.087 ns,
hold +0.123 ns at the slow corner and +0.029 ns at the fast; insertion
4.466 ns and skew 0.427 ns at the slow corner, 2.064 ns and 0.313 ns at
the fast. Netlist simulations pass. Level checks as top-22, with the top
at 17.5% utilization.

The strict antenna check still fails, on one net: two gates inside the
second half's SRAM at (3400.73, 177.46) to (3400.86, 180.04), ratio 256.1,
traced to A_BIST_ADDR[6], a pin with a diode beside it since top-16. The
router joins such a diode to the net where it likes, and the strict deck
counts it only on the metal levels that join it; on this net the joint
lies above Metal3.

4. Top-24: a buffer at every address pin
----------------------------------------

Commit e241de7 puts a buf_2 beside each of the 72 address pins in place of
the diodes (``eco_edit.tcl``): the SRAM's gate then sees only the short
wire from the buffer, and the long address wire ends on the buffer's
input, whose antenna values ``check_antennas`` reads. The ECO's route left
five nets over the rule, all address nets at the new buffers' inputs
(u_frame_buf/net10516, net10517, net11527, net11532 and
u_frame_build/net10448); the first round put six diodes beside the
reported pins, and the check after its route read none.

Sign-off: **SIGNOFF PASS roi_top**, 30 checks passed. The strict antenna
check of top-24's GDS with the lanes passes: 0 markers.

====================================== ==============================================
Figure                                 Top-24
====================================== ==============================================
Setup WNS, func, slow                  +0.161 ns (g_lane[2].end_write to slice_count[0])
Hold WNS, func, fast / typical / slow  +0.060 / +0.085 / +0.120 ns (write_data[11] to A_DIN[11])
Antenna nets (sign-off; strict check)  0; 0 markers
Static IR drop                         0.573% VDD (6.88 mV), 0.549% VSS, limit 1%
Power, full-rate workload              395.2 mW, with the lanes' own runs (87.96 mW each)
Mean register clock arrival, slow      4.016 ns; skew 0.316 ns over the top's registers
Clock-pin slew (typical)               141.0 ps (limit 150)
Port registers off the mean arrival    0.171 ns at most (limit 0.5)
Cell area, wire                        414,712 um2; 3,164,668 um
====================================== ==============================================

All-bank BIST run: 383.3 mW. Flat timing over both levels: every mode and
corner met, setup +0.087 ns, hold +0.120 ns at the slow corner and +0.029
ns at the fast; insertion 4.456 ns and skew 0.422 ns at the slow corner,
2.060 ns and 0.310 ns at the fast. Netlist simulations pass (every chain,
the four-state reset, BIST through the TAP). Level checks as top-23.

``runs/top-24-routed.png`` is the flow's picture of the routed top-24,
drawn by the ECO stage's final report and scaled down: the four lanes'
outlines above, the top's band along the south edge with the frame
buffer's two SRAMs in its middle.

Commit 4466842 rewrites the ECO scripts without a change in result:
the address buffers go in through ``delay_ahead`` and the two
lock-and-legalize loops of ``eco.tcl`` share two procedures. The ECO stage
rerun on it wrote a database byte-identical to top-24's (same md5 of
``6_1_fill.odb``), and sign-off read SIGNOFF PASS roi_top with the same
figures.
