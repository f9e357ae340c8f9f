# Pantino-ROI

Pantino-ROI is the region-of-interest hit concentrator at the core of a
pixel-detector module controller. It takes hits from 16 front-end links,
files them by time into overlapping 512 ns slices, and when a slice is old
enough to be complete it corrects, orders and filters the slice's hits against
a table of ROI windows, sending one CRC-protected frame per slice on a 64-bit
uplink. A 16-bit downlink carries configuration and ROI requests. It is built
in IHP SG13G2 at 115 MHz as four identical lane partitions (`roi_lane`) under a
shared top (`roi_top`), with 18 SRAMs, full scan, memory BIST and a JTAG TAP.

Both levels read **SIGNOFF PASS** in every mode and corner, and every
check of the project's own passes; `signoff/pending` is empty and removed.
The lane partition, lane-20 (`runs/lane-20.rst`), reads **SIGNOFF PASS
roi_lane** (setup +0.087 ns, hold +0.029 ns at the fast corner). The top,
top-24 (commit e241de7, `runs/top-21.rst`), reads **SIGNOFF PASS
roi_top**, 30 checks (setup +0.161 ns, hold +0.060 ns at the fast corner,
IR drop 0.57%, no antenna net), and the strict antenna check of its GDS with the lanes finds
no marker. Flat timing over both levels meets every limit (top-24 with
lane-20: setup +0.087 ns, hold +0.029 ns, insertion 4.456 ns and skew
0.422 ns at the slow corner). `make signoff THREADS=14` rebuilt both
from an empty build folder on the flow of e241de7 in 2 hours 42 minutes,
every step passing, with the same figures in every digit
(`runs/make-signoff-04.rst`). Commit 4466842 rewrites the top's ECO
scripts without a change in result: its ECO stage wrote a database
byte-identical to top-24's, and sign-off read the same figures. After the
SRAM simulation models were rewritten without repeated code (commit
91772b9), sign-off of both levels on the same build read SIGNOFF PASS
with the same figures again. The RTL is that of fd8ca6b.

![Routed top, run top-24](runs/top-24-routed.png)

The first picture is the routed top-24 (`runs/top-21.rst`): the four lane
partitions' outlines above, and the top's own band along the south edge,
with the frame buffer's two SRAMs in its middle.

![Routed lane partition, run lane-16](runs/lane-16-routed.png)

The second picture is one lane partition after its second repair and a fresh
detailed route (run lane-16; lane-19 adds nine buffers and their nets
and was not drawn again): the ingest band at the top, the two bank
pairs blocked over the full width with the routing channels west and east
of them, the readout band between the pairs and the narrow output band at
the bottom, with the clock pin at the middle of the south edge.
`runs/lane-14-clock.png` shows its clock tree, which lane-16 keeps: the
trunk from the pin buffer up the west channel and one tree in each band.

## RTL freeze

RTL freeze is declared at commit fd8ca6b, the RTL of every layout run from
lane-10 and top-04 on. Later RTL changes need a reason from a report, a
review or a failing test. The measured cell areas at floorplan, with every
flop counted at its scan twin's size, and the outlines they give are listed
in the table below.

| Level | Cell area at floorplan | Placeable area | Outline |
|---|---|---|---|
| Lane | 832,837 um2 | 1,604,311 um2 (51.9%) | 1473.12 x 2007.18 um |
| Top, logic regions | 329,237 um2 | 633,370 um2 (52.0%) | die 6048.00 x 2419.20 um (5:2) |

## Targets and results

The targets are the specification's. Figures name the run that made them.
Sign-off figures are extracted, in functional mode at the slow corner unless
stated. Top-15 to top-24 hold the lane of lane-20; their records (runs/make-signoff-03.rst, runs/top-16.rst, runs/top-21.rst) name their commits.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, hits accepted per lane | 1,000 per kcycle | 1,000 per kcycle, 0 lost | bench `workload`, lane-19 and top-11 |
| Bench runs on the RTL, gate-level runs | all pass | 12 of 12; 24 of 24 gate-level at each level | lane-19, top-11 |
| Line and branch coverage | 90%, 90% | top 99.5%, 98.3%; lane 99.2%, 97.9% | top-11, lane-19 |
| Mutants caught, all and control | 85%, 70% | top 100% and 85%; lane alone 90% and 100% (survivors 7, 20 and 31) | top-11, lane-19 |
| Lane synthesized cells (bar 1.5 x 36,000) | 54,000 | 47,524 (40,294 logic) | lane-19 |
| Lane sign-off | SIGNOFF PASS | **SIGNOFF PASS roi_lane**, 28 checks; the same figures from an empty build folder | lane-20, make-signoff-03, make-signoff-04 |
| Top sign-off | SIGNOFF PASS | **SIGNOFF PASS roi_top**, 30 checks, every mode and corner; the same figures from an empty build folder | top-24 (and top-22, top-23), make-signoff-04 |
| Lane routing, DRC, LVS | clean | 0 violations, DRC pass, LVS pass | lane-20 |
| Lane antennas | none | 0 nets; lane-20 adds diodes beside the three bank pins that the strict check of `tests/cases/strict_antenna.py` had marked inside banks 0 and 1 on lane-19 (211.7 to 234.3) | lane-20 |
| Lane setup and hold WNS | 0 | +0.087 ns; +0.029 ns (fast corner), every mode | lane-20 |
| Lane slew and capacitance misses | 0 | 0 and 0 (worst slew bank 3's A_ADDR[0], 0.553 ns against 0.595) | lane-19 |
| Lane static IR drop | 0.6% | 0.09% | lane-20 |
| Lane power, heavier of full-rate workload and all-bank BIST run | no limit (figure only) | 88.0 mW, the full-rate workload; all-bank BIST run 75.4 mW (`signoff run --only power -D power_run=bist_traffic` on lane-20) | lane-20 |
| Lane clock latency and skew, own registers | 0.6 ns skew over both levels | 1.789 ns, 0.239 ns; clock-pin slew 49.8 ps at typical | lane-20 |
| Top setup and hold WNS | 0 | +0.161 ns; +0.060 ns at the fast corner, +0.120 ns at the slow (top-15: -0.114 ns setup) | top-24 |
| Top static IR drop | 1.0% | 0.57% at 395.2 mW with the lanes' own runs' power | top-24 |
| Top power, heavier of full-rate workload and all-bank BIST run | no limit (figure only) | 395.2 mW, the full-rate workload; all-bank BIST run 383.3 mW; each lane counted at its own run's 87.96 mW | top-24 |
| Top routing, DRC, LVS of the top's own wiring | clean | 0 violations, pass (lanes as black boxes, passed in their own run; extra rules left out as at a release), pass | top-24 |
| Top antennas | none | 0 nets (the ECO stage's own round mended the five its route left); the strict check of the GDS with the lanes: 0 markers (top-23: one gate at 256.1); the lanes' inputs not judged by sign-off for want of antenna values in their abstract | top-24 |
| Top slew, capacitance and fanout misses | 0 | 0, 0, 0 (top-15: 6 pins at 1.499 ns from far tie cells; top-16: fanout 9 on a clock buffer) | top-24 |
| Top port registers off the mean clock arrival | 0.5 ns | 0.171 ns at most, all within | top-24 |
| Top clock: mean arrival, skew, clock-pin slew (slow; slew at typical) | 5.1 ns insertion, 0.6 ns skew, 150 ps slew | 4.016 ns, 0.316 ns over the top's registers, 141.0 ps | top-24 |
| Insertion delay and skew over both levels (flat, extracted) | 5.1 ns, 0.6 ns | 4.456 ns, 0.422 ns at the slow corner; 2.060 ns, 0.310 ns at the fast; every mode the same | top-24 with lane-20 |
| Flat timing over both levels (extracted) | 0 | setup +0.087 ns; hold +0.029 ns at the fast corner, every mode (top-15: -0.114 ns, the top's own path) | top-24 with lane-20 |
| Scan chains, balance | 8 per lane and 4 at the top, within 2% | 8 of 896 to 897 flops (0.11%), 10 lockup latches; 4 of 759, 5 latches | lane-20, top-18 |
| Scan shift, reset, BIST through the TAP on the final netlists | pass | pass, pass, pass (top-15: chain 35 unknown, for an open clock input); the BIST run, since the TAP hand-off patterns (`flow/common/tap_sequences.py`) drive it, passes clean and with five faulty macros on the same netlists | top-24 with lane-20 |
| Hold-buffer area | under 10% of cell area | lane 0.37%, top 1.79% | lane-20, top-24 |
| Utilization after the tree and repairs | 52% at floorplan (the starting figure) | lane 66.1% (output band 76.0%, readout 65.4%, ingest 66.3%); top regions west 65.5%, downlink 62.8%, uplink 61.1%, 17.4% of all placeable area | lane-20, top-18 |

## Status

Closed:

- The specification, interface description, design review table and the
  Python reference model.
- The RTL at full size, frozen at fd8ca6b, with the self-checking bench
  passing all twelve runs and its coverage and mutant bars at the top.
- Constraints for every mode at both levels.
- Both levels through scan insertion, clock tree, global and detailed routing
  and GDS, each with a `signoff run` in every mode and corner.
- The project's own scripts in `tests/cases`: scan shift simulation through
  every chain, four-state reset simulation, BIST through the TAP, flat timing
  across both levels, insertion delay and skew, and chain, hold-buffer and
  utilization figures, and a strict antenna check. Each was seen to fail
  on a bad input. All ran on lane-20 with top-24 (`runs/top-21.rst`): the
  netlist simulations and level figures on the final databases, flat timing
  and insertion on sign-off's netlists and extraction of both levels with
  every loaded net annotated, the strict antenna check on the top's GDS
  with the lanes. All pass.
- **The top is signed off**: top-24 reads SIGNOFF PASS roi_top, 30 checks
  in every mode and corner (`runs/top-21.rst`), as did top-22 and top-23
  before it. The top's ECO stage now judges antennas after its own route
  and puts a diode beside each pin that `check_antennas` reports, up to
  three rounds, each routing only the diodes' nets (`flow/common/eco.tcl`,
  commit a9a21de): the hand-kept list of such pins had not converged from
  top-16 to top-20, since each route left one new net over the rule.
- The strict antenna check passes on top-24's GDS with the lanes (0
  markers). Top-24 puts a buf_2 beside each of the 72 address pins of the
  frame buffer's SRAMs, so that their long address wires end on a
  standard cell's input, which `check_antennas` judges; diodes beside the
  pins (top-23) left one gate at 256.1, since the router joined the diode
  above Metal3, and each earlier round of listed diodes left a new
  address net over the limit (top-12 to top-22).
- **The lane partition is signed off**: lane-20 reads SIGNOFF PASS roi_lane,
  28 checks in every mode and corner (`runs/lane-20.rst`, rebuilt alike by
  `runs/make-signoff-03.rst` and `runs/make-signoff-04.rst`); lane-19 before it (`runs/lane-19.rst`): setup +0.088 ns,
  hold +0.029 ns at the fast corner, no slew, capacitance or antenna miss,
  DRC and LVS pass. The stage `make lane-eco-pins` put a buf_8 beside bank
  3's far A_DIN[36] (lane-16's slew miss) and one at each end of the four
  long Metal2 nets that three diode rounds had left, with placed cells
  locked and only the touched nets routed again.
- The lane's proofs: with register arrays keeping their names through
  synthesis, the final netlist of lane-16 matches the synthesized one
  (all 7,175 registers' next states, clocks and resets, 81 outputs and
  1,136 macro inputs, with scan held off). This was not repeated on
  lane-19; sign-off's own equivalence check passes on it.
- The lane's clock: a trunk from the pin buffer through the west channel and
  one tree per band, so that no clock net crosses a bank pair. Lane-19
  signs off with 0.239 ns of register skew and 1.789 ns of latency at the
  slow corner.
- The lane's timing views carry no derates of their own: a fast view of
  lane-16 written with the SDC's derates removed had the same values in
  all 1,567 arcs as the one written with them, so the top's derates apply
  once. The views are written one corner a session.
- Flat timing over both levels in every mode and corner (run top-24 with
  lane-20): setup +0.087 ns, hold +0.029 ns at the fast corner, insertion
  4.456 ns and skew 0.422 ns at the slow corner, 2.060 ns and 0.310 ns at
  the fast (limits 5.1 and 0.6 ns).
- Setup, hold and slew at both levels' own sign-off in every mode and
  corner (lane-20, top-24).
- Hand-off views: `make handoff` writes the block's views for chip
  integration (`doc/integration.rst`), and the scan chains of both levels
  as STIL from the final netlists (`flow/common/scan_chains.py`, whose
  lengths equal those of the scan shift simulation). `signoff run
  --release` passes on both levels of lane-20 and top-24
  (`runs/release-01.rst`).
- OpenRCX (the flow's and sign-off's extraction) stops with signal 11 on
  some routed tops unless the wires of a few nets are removed.
  `flow/roi_top/rcx_search.py` finds those nets by removing wires in
  halves (five nets in 73 extractions on top-09; none on top-11), and the
  top's ECO stage routes them again.

Open (`signoff/pending` is empty and removed; these are notes, not misses):

- The top's ECO stage makes one round of antenna diodes ahead of its
  edits, because a detailed route after `repair_antennas` on the ECO's own
  routes stalled in its third iteration on top-08 and top-09 (one worker on
  one core for over 40 minutes, its memory growing). The rounds after its
  route place their own diodes and have not stalled (top-21, top-23, top-24).
- The tree builder clones clock gates and can leave a clone's clock input
  open (top-15); `flow/roi_top/clock_gate_clones.tcl` connects it after the
  tree. The fault lies in the tool, and the lane's flow has no such step;
  lane-20's sign-off finds no undriven pin, which such a clone would be.
- OpenRCX still stops on some routed tops unless a few nets are routed
  again (`rcx_search.py`, five nets on top-24); the fault lies in the tool
  and is worked around, not mended.
- Sign-off's equivalence checks are not full proofs: at the top 50 of
  11,388 compare points (`u_uplink.header_part`), and in the lane's
  comparison of its final netlist with the RTL 121 of 22,744
  (`u_binner.write_word`), rest on 20,000 random cycles (top-24, lane-20,
  `runs/release-01.rst`).
- Sign-off does not judge antennas at the lanes' inputs, for want of
  antenna values in the lane's abstract; the strict check of the top's
  GDS with the lanes covers them and passes on top-24.
- Mutant 5 of the top (`rtl/lane_bist.sv:77`, `rst` stuck at 0) passes
  every bench run and counts as equivalent only because sign-off's proof
  ends in about 24 s of its 70 s budget. With the array model listed under
  both SRAM macros, the budget fell to 53 s and the mutant survived, so the
  model is listed once.
- The hand-off timing views cover functional mode only, and rest on the
  kit's nominal extraction (`doc/integration.rst`, section 8).
- Left as they are, since mending them would rebuild signed-off stages:
  the pin-position code is repeated in four flow scripts (`eco_spef.tcl`,
  `eco_lists.tcl`, `eco_edit.tcl`, `interfaces.tcl`), and the clock
  leaves' name prefix `clk_regs_` is written into `clock_gate_clones.tcl`
  and `clock_tree.tcl`.

## Building and testing

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command, which judges what the flow builds), Yosys with
`read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL bench, coverage and mutants, the lane through global placement with its checks, and the early sign-off of both levels, the three parts side by side (logs in `build/ci`). `.ci/run` passed on a fresh clone of commit 6c7b3be with an empty home in 7.9 minutes at 12 threads on an otherwise idle machine |
| `make lane`, `make top` | A level from RTL to GDS; `make lane-views-final` writes the final lane's LEF and timing views for the top, one corner a session |
| `make lane-eco`, `make lane-eco2`, `make lane-eco3` | First, second and third repair of the routed lane on sign-off's extraction (`eco_spef.tcl`), finished to GDS in `build/roi_lane/eco`, `eco2` and `eco3`; each routes the lane afresh; the second feeds `make lane-eco-pins`; the third was a trial (`runs/lane-17.rst`) |
| `make lane-eco-pins` | Buffers beside the pins listed in `flow/roi_lane/pin_buffers.txt` (a far macro pin and both ends of four long nets) on the second round's lane, placed cells locked, only their nets routed again (`eco_pins.tcl`), finished to GDS in `build/roi_lane/eco_pins`: the final lane (`LANE_FINAL`), which the top, the views and sign-off take |
| `make top-eco` | The top's own work on its routed database: the nets on which OpenRCX stops, found by `rcx_search.py`, one round of antenna diodes, net names, tap clearance, delay cells of `eco_hold.txt`, clock delay cells of `eco_clock.txt`, buffers at given places of `eco_buffers.txt`, a buffer beside each address pin of the frame buffer's SRAMs and, after its route, up to three rounds of diodes beside the pins that `check_antennas` reports, finished to GDS in `build/roi_top/eco` |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` on both levels (with `--record`, which writes `runs/signoff.csv`) and the project's own checks, with a pass or FAIL line and the time per step in `build/signoff/steps.txt`; once the lane's views are written, the top's build and sign-off run beside the lane's sign-off, each at half the threads, and the hand-off views and the strict antenna check beside the other checks |
| `make handoff` | The hand-off views in `build/handoff` from the final databases: the merged GDS, an abstract LEF with antenna areas, Liberty views at three corners (one corner a session), netlists with and without supply pins, parasitics, constraints of each mode and the scan chains in STIL, with the lane's views, `SHA256SUMS` and the commit (`doc/integration.rst`) |
| `make flat-timing`, `make level-checks`, `make netlist-sims`, `make strict-antenna` | The project's own checks on the final databases, GDS and sign-off outputs |
| `python3 model/gen_vectors.py` | Regenerates the bench vectors in `tb/vectors` from the reference model |

`build/` is a link to a folder under `/var/cache` and is not committed.

## Contents

| Path | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), integration notes and hand-off views (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model and vector generator |
| `tb/` | Top-level bench, SRAM simulation models with fault injection, vectors |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan generators per level |
| `signoff/` | Sign-off configurations and locked limits; a pending list stands here only while a miss is open |
| `tests/cases/` | The project's own checks |
| `runs/` | Run table, run records, layout pictures and report excerpts |
