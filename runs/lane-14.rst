.. ============================================================================
.. lane-14.rst    Lane with a clock trunk and one tree per band
.. ============================================================================

lane-14: the lane rebuilt with a tree per band
==============================================

The lane was built again from the synthesis that keeps register arrays'
names (``flow/roi_lane/synth_names.tcl``, the netlist of the trial build
that reached detailed routing in the last session, whose inputs equal the
committed ones), through floorplan and placement unchanged, and from the
clock tree on with the new tree steps of commit 0adeafe:

- The clock pin's buffer drives a trunk of three buf_16 through the west
  channel, with buffers only in the bands (``clock_tree.tcl``). Each band
  (output, readout, ingest) gets a buf_8 tap at the centre of its sinks,
  and the tree builder makes one tree below each tap and each clock gate
  (``CTS_ARGS -clk_nets``). No clock net crosses a bank pair.
- After the tree: banks hung beside a leaf buffer, far sinks on buffers of
  their own, the two clock gates lifted toward their tap (the BIST gate by
  two stages, the readout gate by one), the output band delayed by one
  dlygate4sd3 to the others' mean, and five cells ahead of early leaves.
- On the global routes, 17 cells ahead of early leaves (post_grt.tcl).

Register clock arrival at the slow corner, nominal (no derate), from
``all_registers -clock_pins`` in a session of its own per corner:

================================ ================= =================
Stage                            lane-13's tree    lane-14
================================ ================= =================
After the tree, spread and mean  0.565, 2.664 ns   0.219, 1.545 ns
Global route, spread and mean    0.818, 2.643 ns   0.182, 1.621 ns
Global route, fast corner        0.506, 1.253 ns   0.125, 0.765 ns
================================ ================= =================

Global routing finished with no overflow (Metal2 63%, Metal3 46%,
Metal4 36%, Metal5 19%). Detailed routing took 77 minutes at 9 threads,
with five antenna rounds that left one net (31, 5, 1, 1, 1).

The ECO round (``flow/common/eco_spef.tcl`` on sign-off's extraction of
the routed lane, ``build/roi_lane/eco``) read setup -3.228 ns and hold
-0.037 ns before its edits: bank 3's read registers drive the readout
decoders through the west channel. It buffered 523 nets that cross a bank
pair and repaired to +0.054 ns and +0.126 ns in its own estimate. Three
diode rounds after detailed routing left 16 of 246 antenna nets. The round
ran before the global-route antenna step of commit d4b60d2.

Sign-off of the repaired lane (every check, ``--record``), func mode at
the slow corner unless stated: see the table in the README and
``runs/signoff.csv``. Setup misses by 0.327 ns on 20 endpoints (the same
crossing paths: the round's estimate of its new nets was short of the
extraction), 21 pins miss the slew limit and one the capacitance limit at
bank 3's and bank 1's data inputs, and 16 antenna nets remain. Hold passes
at every corner, the RTL proof now passes (the arrays keep their names),
and the clocks check passes.

Second ECO round (``make lane-eco2`` steps, ``build/roi_lane/eco2``), not
finished: on the extraction of the first round it read setup -0.327 ns
and hold +0.152 ns, buffered 30 more crossing nets and repaired to
+0.079 ns in its own estimate. Its global route left no antenna violation
after the new repair step (21, then 7, then 0). Detailed routing then
stopped with DRT-1231: u_banks/rd_data[192]'s SCD pin had no access point
once the round's u_readout/channel_driver_1430251 (sg13g2_buf_8) stood in
the row above it at the same x. A second detailed_route in the same
session climbed to about 25,000 violations and was stopped; a fresh
session could not help, since the pin's own net had no wires to remove.
