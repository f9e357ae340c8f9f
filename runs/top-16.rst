.. ============================================================================
.. top-16.rst    Clock-gate clone and tie cells mended; top-16 to top-19
.. ============================================================================

top-16 to top-19: the top rebuilt with two flow faults mended
=============================================================

All four are built by make from the lane of ``runs/make-signoff-03.rst``
(lane-20's views), at 7 threads up to GDS (14 for top-17) and 4 threads in
the ECO stage, and signed off with ``signoff run signoff/roi_top.toml
--record`` at 10 to 14 threads. Top-15 is the top of that make signoff run.

1. Top-16 (commit e0c4e09)
--------------------------

Rebuilt from global placement with two fixes for top-15's faults:

- ``flow/roi_top/interfaces.tcl`` puts every tie cell beside the first pin
  it drives after global placement (3,447 cells); global placement had
  left 165 tied pins over 100 um from their tie, up to 3.3 mm, and the
  frame buffer's mask and delay pins saw up to 1.5 ns of slew. A trial on
  top-15's global placement, legalized, left 9 tied pins over 100 um, all
  lane_id pins inside the lane outlines, at most 197 um.
- ``flow/roi_top/clock_gate_clones.tcl`` (after the tree) connects the clock
  input that the tree builder left open on its clone of the BIST engine's
  clock gate, to the nearest west-cluster leaf. The script stops the stage
  if the gate's own clock is not a branch of clk or no leaf is found; a
  copy with a branch name that no net holds was seen to stop with that
  message on top-15's tree.

Sign-off: SIGNOFF FAIL roi_top, 24 checks passed. Structure, crossings and
constrained failed only on top-15's pending rows; slew passes on every
pin; setup +0.188 ns. Open: hold -0.012 ns at the fast corner into the
frame buffer's g_half[0] A_ADDR[5]; fanout 9 on clkbuf_0_clk_regs_west/X
(limit 8), since the clone made its leaf's ninth load and the fanout
split moved the ninth onto the cluster root; three antenna nets at pins of
g_half[1] (A_ADDR[1] 359.9, A_BIST_ADDR[6] 274.6, A_BIST_ADDR[2] 200.9).

2. Top-17
---------

Rebuilt from the tree: the clone now takes only a leaf with fewer loads
than the fanout limit (it took clknet_4_9__leaf_clk_regs_west, 30 um
away). ECO lists: a delay cell with a diode ahead of g_half[0] A_ADDR[5],
and diodes beside g_half[1] A_ADDR[1], A_BIST_ADDR[6], A_BIST_ADDR[2] and
A_ADDR[5]. OpenRCX stopped on the routed top; ``rcx_search.py`` found five
nets in 79 extractions, which the ECO stage routed again.

Sign-off: SIGNOFF FAIL roi_top, 27 checks passed; slack and electrical
failed only on top-16's pending rows. Setup +0.164 ns, hold +0.060 ns
(fast corner). Open: one antenna net, u_frame_buf/net11531 at g_half[0]
A_ADDR[2], 324.0. The netlist simulations pass: all 36 chains shift
intact, the four-state reset and BIST through the TAP. Flat timing over
both levels (``make flat-timing``) passes every mode and corner: setup
+0.087 ns, hold +0.029 ns (fast), insertion 4.464 ns and skew 0.422 ns at
the slow corner, 2.063 ns and 0.313 ns at the fast.

3. Top-18
---------

Top-17's routed database through the ECO stage again with diodes beside
A_ADDR[2] of both halves. Sign-off: **SIGNOFF OPEN roi_top**, 29 checks
passed, no check failed; antenna open on one net, u_frame_buf/net11533
(the input of the delay cell ahead of g_half[0] A_ADDR[0]) at g_half[1]
A_ADDR[0], ratio 270.3. Figures (slow corner unless named): setup +0.164
ns, hold +0.061 ns (fast), 395.2 mW with the lanes' own runs, IR drop
0.57%, mean register clock arrival 4.022 ns, skew 0.308 ns over the top's
registers, clock-pin slew 141.0 ps (limit 150), port registers within
0.165 ns of the mean arrival, cell area 414,075 um2, 3,163,947 um of
wire, 0 routing violations. ``runs/top-18-routed.png`` is the flow's
picture of the routed top-18: the four lanes' outlines above, the top's
band along the south edge.

The pattern: each address net of the frame buffer feeds both halves, and a
delay cell at one half's pin leaves the wire on to the other half's pin
joined to the cell's diode only through a higher metal. Each round of
diodes so far mended the nets it named and left at most one more.

4. Top-19 and top-20
--------------------

Top-19 adds a diode beside the second half's A_ADDR[0] (commit 1688f5e).
Sign-off: **SIGNOFF OPEN roi_top**, 29 checks passed, none failed; antenna
open on net13497 at u_uplink/place11755/A, a buf_2 of the top's repair
(ratio 579.3), whose wire the ECO's detailed route changed while it mended
the edits. Setup +0.168 ns, hold +0.059 ns (fast), +0.110 ns (slow), 395.2
mW, IR drop 0.57%, mean register clock arrival 4.020 ns, skew 0.311 ns,
clock-pin slew 141.0 ps, port registers within 0.166 ns. Flat timing over
both levels passes: setup +0.087 ns, hold +0.029 ns (fast), insertion
4.464 ns and skew 0.419 ns (slow), 2.063 ns and 0.313 ns (fast).

Top-20 adds a diode beside place11755/A (commit 325e35e). Sign-off (14
threads): SIGNOFF OPEN roi_top, 29 checks passed; antenna open on another
net, net12087 at u_frame_buf/read_data[40]$_DFF_P_/SCE, ratio 372.4;
setup +0.166 ns, hold +0.060 ns, 395.2 mW. Neither the netlist simulations
nor the strict antenna check nor flat timing was run on top-19 or top-20.

Each ECO round so far mended the nets its list named and the detailed
route of the edits left one other net over the limit somewhere on the top,
at a gate that the round had not touched. A list kept by hand does not
converge this way; the next step is for the stage to judge antennas after
its own route and put diodes on what it finds, within the one diode round
that routes without stalling, or to route the edited nets with the
antenna-aware settings that the lane's flow uses.
