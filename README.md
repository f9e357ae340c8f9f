# Pantino-ROI

Pantino-ROI is the region-of-interest hit concentrator at the core of a
pixel-detector module controller. It takes hits from 16 front-end links,
files them by time into overlapping 512 ns slices, and when a slice is old
enough to be complete it corrects, orders and filters the slice's hits against
a table of ROI windows, sending one CRC-protected frame per slice on a 64-bit
uplink. A 16-bit downlink carries configuration and ROI requests. It is built
in IHP SG13G2 at 115 MHz as four identical lane partitions (`roi_lane`) under a
shared top (`roi_top`), with 18 SRAMs, full scan, memory BIST and a JTAG TAP.

The design is **not signed off**. Both levels are routed to GDS and have been
through `signoff run` in every mode at both corners: the lane after its
second ECO stage (run lane-13, every check) and the top with its new supply
grid and clock tree (run top-05, every check but DRC, whose run on the top's
GDS had not finished when this was written). The top's layout comes from
the flow of commit ac43f73 with the naming stage of f2723c2, the lane's from
the flow of 19970b7 with the ECO stage of 19970b7 and the second ECO stage
of af54b77 (not run end to end in its committed form; see run lane-13), the
RTL from fd8ca6b. The figures below are of commit 9202a30's records. Each
miss stands in `signoff/pending` with its figure.

![Routed lane partition, run lane-11](runs/lane-11-routed.png)

The picture is one lane partition after detailed routing (run lane-11): the
ingest band at the top, the two bank pairs blocked over the full width with
the routing channels west and east of them, the readout band between the
pairs and the narrow output band at the bottom, with the clock pin at the
middle of the south edge.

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
stated. The top of top-05 holds the lane of lane-13.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, hits accepted per lane | 1,000 per kcycle | 1,000 per kcycle, 0 lost | bench `workload`, lane-13 |
| Bench runs on the RTL, gate-level runs | all pass | 12 of 12; 24 of 24 gate-level at each level | lane-13, top-05 |
| Line and branch coverage | 90%, 90% | top 99.5%, 98.3%; lane 99.2%, 97.9% | top-05, lane-13 |
| Mutants caught, all and control | 85%, 70% | top 100% and 85%; lane alone 90% and 100% | top-05, lane-13 |
| Lane synthesized cells (bar 1.5 x 36,000) | 54,000 | 47,280 (39,942 logic) | lane-13 |
| Lane routing, DRC, LVS | clean | 0 violations, DRC pass, LVS pass | lane-13 |
| Lane antennas | none | 11 nets on Metal2 (worst ratio 440) | lane-13 |
| Lane setup and hold WNS | 0 | +0.047 ns; -0.080 ns (4 endpoints, bank 0's write data) | lane-13 |
| Lane slew and capacitance misses | 0 | 4 (bank 1's data pins) and 0 | lane-13 |
| Lane static IR drop | 0.6% | 0.24% | lane-13 |
| Lane power, full-rate workload | no limit (figure only) | 98.7 mW | lane-13 |
| Lane clock latency and skew, own registers | 0.6 ns skew over both levels | 2.596 ns, 0.677 ns | lane-13 |
| Top setup and hold WNS | 0 | -0.029 ns (7 endpoints); -0.006 ns, and -0.022 ns at the fast corner | top-05 |
| Top static IR drop | 1.0% | 0.64% (VDD), 0.61% (VSS), at 437 mW with the lanes' own runs' power; 14.7% in top-04 | top-05 |
| Top routing, LVS of the top's own wiring | clean | pass, pass | top-05 |
| Top slew, capacitance and fanout misses | 0 | 34, 30, and two clock roots at 16 (limit 8) | top-05 |
| Top port registers off the mean clock arrival | 0.5 ns | 2.659 ns at one (the last chain's lockup latch), 91 of 92 within | top-05 |
| Top clock: lane pins, top registers (slow) | within 0.6 ns | lane pins within 15 ps at the tree (estimate); top registers' mean 5.128 ns | top-05 |
| Insertion delay and skew over both levels (flat, estimate) | 5.1 ns, 0.6 ns | 5.66 ns, 2.90 ns (one lockup latch at 2.49 ns; 96% of sinks within 0.48 ns); the flat run fails for 2,654 drivers without parasitics | top-05 with lane-13 |
| Scan chains, balance | 8 per lane and 4 at the top, within 2% | 8 of 897 flops, 10 lockup latches; 4 of 759, 5 latches | lane-13, top-05 |
| Scan shift, reset, BIST through the TAP on the final netlists | pass | pass, pass, pass | top-05 with lane-13 |
| Hold-buffer area | under 10% of cell area | lane 0.93%, top 0.52% | lane-13, top-05 |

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
  simulations and the level figures passed on the final netlists; flat timing
  and insertion ran there and failed, as listed under open.

Open, each with its figure in `signoff/pending`:

- The lane: hold at bank 0's write data (-0.080 ns), slew at four of bank
  1's data pins, 11 antenna nets, the RTL proof, which pairs registers by a
  name that synthesis changes, and 0.677 ns of register skew (run lane-13).
  The lane's flow now builds its tree as a trunk through the west channel
  with one tap and tree per band, so that no clock net crosses a bank
  pair, and keeps register arrays' names through synthesis. A build of it
  (run lane-14, in progress) read at global route a register clock spread
  of 0.182 ns and a mean of 1.62 ns at the slow corner (nominal, no
  derate), against 0.818 ns and 2.64 ns for the lane-13 tree there; it is
  not yet routed, repaired or signed off.
- The top: setup -0.029 ns and hold -0.022 ns, 34 slew and 30 capacitance
  misses, two clock roots at fanout 16, and one lockup latch whose clock
  came ahead of its cluster's delay (run top-05). The flow now splits the
  roots and moves clones behind the delay; both act from the top's next
  tree. An ECO that repaired and routed the top again in full took its
  clock off Metal4 and above and lost 1.9 ns of setup, so it was not kept.
- The top's DRC: on top-05's GDS (the lanes as black boxes, passed in
  their own run; the kit's extra rules left out, as at a release of a
  design of this size) the deck found cells and fill within 0.5 um of the
  frame buffer macros' west and east edges (NBL.b, NBL.c, NBL.d, NW.b1; 63
  markers). From the top's next floorplan no row comes within 4.8 um of
  those macros.
- Flat timing over both levels: sign-off's extraction leaves 2,654 drivers
  without parasitics in the flat session, so only estimates stand.
- `make signoff` has not been run from a clean checkout in one go; its steps
  were run one by one, as the run records say.

## Building and testing

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command, which judges what the flow builds), Yosys with
`read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL bench, coverage and mutants, the lane through global placement with its checks, and the early sign-off of both levels. `.ci/run` passed on a fresh clone of commit b0f1637 with an empty home in 26 minutes at 12 threads (8 of them in the mutant check), over the 20-minute aim |
| `make lane`, `make top` | A level from RTL to GDS |
| `make lane-eco`, `make lane-eco2` | First and second repair of the routed lane, finished to GDS in `build/roi_lane/eco` and `build/roi_lane/eco2` |
| `make top-eco` | The top's own edits of its routed database (net names, tap clearance), finished to GDS in `build/roi_top/eco` |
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
