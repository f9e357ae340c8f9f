# Pantino-ROI

Pantino-ROI is the region-of-interest hit concentrator at the core of a
pixel-detector module controller. It takes hits from 16 front-end links,
files them by time into overlapping 512 ns slices, and when a slice is old
enough to be complete it corrects, orders and filters the slice's hits against
a table of ROI windows, sending one CRC-protected frame per slice on a 64-bit
uplink. A 16-bit downlink carries configuration and ROI requests. It is built
in IHP SG13G2 at 115 MHz as four identical lane partitions (`roi_lane`) under a
shared top (`roi_top`), with 18 SRAMs, full scan, memory BIST and a JTAG TAP.

The design is **not signed off**. The lane partition was rebuilt this
session with a clock trunk and one tree per band and went through
`signoff run` with every check in every mode at all three corners (run
lane-14, after one ECO round): all passes but setup at the slow corner
(-0.327 ns on 20 endpoints), slew and capacitance at two banks' data pins,
and 16 antenna nets. The top was rebuilt on that lane (run top-06), and
its full sign-off passes every check but `levels`, which waits on the
lane's own pass. The lane's layout comes from the flow of commit d4b60d2
(trunk and band trees of 0adeafe; the ECO round ran before d4b60d2's
global-route antenna step), the top's from the flow of e4abfaa with the
global-route hooks as run top-06 lists, the RTL from fd8ca6b. The figures
below are of runs lane-14 and top-06 unless stated. Each miss stands in
`signoff/pending` with its figure.

![Routed lane partition, run lane-14](runs/lane-14-routed.png)

The picture is one lane partition after detailed routing and its ECO round
(run lane-14): the ingest band at the top, the two bank pairs blocked over
the full width with the routing channels west and east of them, the
readout band between the pairs and the narrow output band at the bottom,
with the clock pin at the middle of the south edge.
`runs/lane-14-clock.png` shows its clock tree: the trunk from the pin buffer
up the west channel and one tree in each band.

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
stated. The top of top-05 holds the lane of lane-13; the top of top-06
holds lane-14 and has no sign-off figures yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, hits accepted per lane | 1,000 per kcycle | 1,000 per kcycle, 0 lost | bench `workload`, lane-14 |
| Bench runs on the RTL, gate-level runs | all pass | 12 of 12; 24 of 24 gate-level at each level | lane-14, top-05 |
| Line and branch coverage | 90%, 90% | top 99.5%, 98.3%; lane 99.2%, 97.9% | top-05, lane-14 |
| Mutants caught, all and control | 85%, 70% | top 100% and 85%; lane alone 90% and 100% (survivors 7, 20 and 31) | top-05, lane-14 |
| Lane synthesized cells (bar 1.5 x 36,000) | 54,000 | 47,524 (40,294 logic) | lane-14 |
| Lane routing, DRC, LVS | clean | 0 violations, DRC pass, LVS pass | lane-14 |
| Lane antennas | none | 16 nets, 15 of them on Metal2 (worst ratio 309) | lane-14 |
| Lane setup and hold WNS | 0 | -0.327 ns (20 endpoints, bank 3's read data to the readout decoders); +0.017 ns (fast corner) | lane-14 |
| Lane slew and capacitance misses | 0 | 21 (banks 3 and 1's data pins) and 1 | lane-14 |
| Lane static IR drop | 0.6% | 0.10% | lane-14 |
| Lane power, full-rate workload | no limit (figure only) | 87.4 mW | lane-14 |
| Lane clock latency and skew, own registers | 0.6 ns skew over both levels | 1.725 ns, 0.188 ns; clock-pin slew 47.6 ps at typical | lane-14 |
| Top setup and hold WNS | 0 | +0.171 ns; +0.018 ns at the fast corner, +0.072 ns at the slow | top-06 |
| Top static IR drop | 1.0% | 0.57% at 392.6 mW with the lanes' own runs' power (0.64% in top-05) | top-06 |
| Top routing, DRC, LVS of the top's own wiring | clean | 0 violations, pass (lanes as black boxes, passed in their own run; extra rules left out as at a release), pass | top-06 |
| Top slew, capacitance and fanout misses | 0 | 0, 0, 0 (34, 30 and two roots at 16 in top-05) | top-06 |
| Top port registers off the mean clock arrival | 0.5 ns | 0.393 ns at most, all within (2.659 ns in top-05) | top-06 |
| Top clock: mean arrival, skew, clock-pin slew (slow; slew at typical) | 5.1 ns insertion, 0.6 ns skew | 4.269 ns, 0.770 ns over the top's registers, 102.7 ps | top-06 |
| Insertion delay and skew over both levels (flat, extracted) | 5.1 ns, 0.6 ns | 4.698 ns, 0.776 ns at the slow corner (the top's own registers; lanes 0.233 ns); 2.150 ns, 0.468 ns at the fast (5.664 ns, 2.901 ns in top-05 with lane-13) | top-06 with lane-14 |
| Scan chains, balance | 8 per lane and 4 at the top, within 2% | 8 of 896 to 897 flops (0.11%), 10 lockup latches; 4 of 759, 5 latches | lane-14, top-06 |
| Scan shift, reset, BIST through the TAP on the final netlists | pass | pass, pass, pass | top-06 (ECO database before its delay cells) with lane-14 |
| Hold-buffer area | under 10% of cell area | lane 0.37%, top 2.90% | lane-14, top-06 |
| Utilization after the tree and repairs | 52% at floorplan (the starting figure) | lane 65.1% (output band 68.4%, readout 64.6%, ingest 65.7%); top regions downlink 66.6%, uplink 61.0%, 17.4% of all placeable area | lane-14, top-06 |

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
  utilization figures. Each was seen to fail on a bad input. The netlist
  simulations and the level figures passed on lane-14 with top-06 (its ECO
  database before the delay cells), and flat timing and insertion ran on
  the final sign-off outputs of both with every loaded net annotated; their
  misses are listed under open.
- The lane's RTL proof: with register arrays keeping their names through
  synthesis, the final netlist of lane-14 matches the RTL (121 of 22,744
  compare points rest on 20,000 random cycles, as sign-off notes).
- The lane's clock: a trunk from the pin buffer through the west channel and
  one tree per band, so that no clock net crosses a bank pair. Lane-14
  signs off with 0.188 ns of register skew and 1.725 ns of latency at the
  slow corner (0.677 ns and 2.596 ns in lane-13), and the clocks check
  passes.

Open, each with its figure in `signoff/pending`:

- The lane (run lane-14, one ECO round): setup -0.327 ns on 20 paths from
  bank 3's read registers to the readout decoders, 21 slew misses and one
  capacitance miss at banks 3 and 1's data pins, and 16 antenna nets on
  the ECO's new channel nets. The round's estimate of its new nets was
  short of the extraction. A second round (`make lane-eco2`) repaired
  the lane to +0.079 ns setup in its own estimate and left no antenna
  violation on its global routes, but its detailed route stops with
  DRT-1231: u_banks/rd_data[192]'s SCD pin has no access point once a new
  channel buf_8 (u_readout/channel_driver_1430251) stands in the row
  above it. The pin's own net has no wires to remove, so the stage's
  listing of such pins for the next route session does not help there;
  the new cells need room (padding or another site) beside their drivers.
- The top (run top-06, on lane-14): every check of its sign-off passes
  but `levels`, which waits on the lane. It was rebuilt from synthesis with
  rows cut back from the frame buffers and electrical repair with margin
  on the global routes. OpenRCX (the flow's and sign-off's extraction)
  stopped with signal 11 on the routed top, and no longer once the wire of
  either of two nets was removed, so the top's ECO stage routes one of them
  again (`TOP_ECO_REROUTE`); the cause inside OpenRCX was not found. The
  first pass of that stage missed hold by 0.090 ns at the fast corner on
  three endpoints, two scan paths from the west cluster into the frame
  builder's store and lane 0's out_ready: the west cluster is delayed by a
  chain of six dlygate4sd3 cells balanced at the slow corner, whose delay
  falls faster toward the fast corner than the other clusters' buffers.
  The ECO stage now puts a delay cell ahead of each
  (`flow/roi_top/eco_hold.txt`), and hold passes. The top's registers
  spread by 0.770 ns at the slow corner, over the 0.6 ns that both levels
  share; the flat run over both levels gives the figure that counts.
- Skew over both levels: 0.776 ns at the slow corner in the flat run of
  top-06 with lane-14 (limit 0.6; insertion 4.698 ns passes the 5.1 ns
  limit, and the fast corner's 0.468 ns passes), all of it among the top's
  own registers: the lanes' registers spread by 0.233 ns and the lanes'
  clock pins by 0.044 ns. In top-06's sign-off at the slow corner 98% of
  the top's 3,041 register clock pins lie within 4.234 to 4.389 ns; the
  west cluster (u_reset's synchronizer, the frame builder's lane 0 ready
  flop, at 3.70 ns) and three lockup latches (3.88 ns) are early, and the
  frame buffer's read registers (4.47 ns) late. The clusters, each delayed
  to the lanes' mean at the slow corner with placement parasitics, need
  balancing on routed parasitics and with cells that track the buffers
  across corners.
- Flat timing over both levels (top-06 with lane-14): setup -0.326 ns is
  the lane's own miss; hold -0.029 ns at the fast corner is a scan output
  port, whose budget the flat session counts from the mean arrival over
  both levels; register to register, hold passes (+0.017 ns).
- `make signoff` has not been run from a clean checkout in one go; its steps
  were run one by one, as the run records say.

## Building and testing

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command, which judges what the flow builds), Yosys with
`read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL bench, coverage and mutants, the lane through global placement with its checks, and the early sign-off of both levels. `.ci/run` passed on a fresh clone of commit b0f1637 with an empty home in 26 minutes at 12 threads (8 of them in the mutant check), and CI passed in 24.7 minutes on the last landing, over the 20-minute aim |
| `make lane`, `make top` | A level from RTL to GDS |
| `make lane-eco`, `make lane-eco2` | First and second repair of the routed lane on sign-off's extraction (`eco_spef.tcl`), finished to GDS in `build/roi_lane/eco` and `build/roi_lane/eco2`; `LANE_FINAL` in the Makefile names the one that the top, the views and sign-off take (now the first) |
| `make top-eco` | The top's own edits of its routed database (net names, tap clearance, nets routed again by `TOP_ECO_REROUTE`), finished to GDS in `build/roi_top/eco` |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` on both levels and the project's own checks, with a pass or FAIL line per step |
| `make flat-timing`, `make level-checks`, `make netlist-sims` | The project's own checks on the final databases and sign-off outputs |
| `python3 model/gen_vectors.py` | Regenerates the bench vectors in `tb/vectors` from the reference model |

`build/` is a link to a folder under `/var/cache` and is not committed.

## Contents

| Path | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model and vector generator |
| `tb/` | Top-level bench, SRAM simulation models with fault injection, vectors |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan generators per level |
| `signoff/` | Sign-off configurations, locked limits and the pending list |
| `tests/cases/` | The project's own checks |
| `runs/` | Run table, run records, layout pictures and report excerpts |
