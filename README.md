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
through `signoff run` in every mode at both corners (runs lane-11, lane-12 and
top-04: layouts from the flow of commit 5e617d9 and the RTL of fd8ca6b, the
ECO stage of 19970b7, the top's DRC still running when this was written);
each miss stands in `signoff/pending` with its figure.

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
stated. The top of top-04 holds the lane of lane-11.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, hits accepted per lane | 1,000 per kcycle | 1,000 per kcycle, 0 lost | bench `workload`, lane-11 |
| Bench runs on the RTL, gate-level runs | all pass | 12 of 12; 24 of 24 gate-level at each level | lane-12, top-04 |
| Line and branch coverage | 90%, 90% | 99.5%, 98.3% | top-04 |
| Mutants caught, all and control | 85%, 70% | top 100% and 85%; lane alone 83.3% and 95% | 64d62b8, lane-11 |
| Lane synthesized cells (bar 1.5 x 36,000) | 54,000 | 47,280 (39,942 logic) | lane-11 |
| Lane global-route overflow, routing, DRC, LVS | 0, clean | 0, 0 violations, DRC pass, LVS pass | lane-10, lane-11 |
| Lane antennas | none | none after routing; 4 after the ECO stage | lane-11, lane-12 |
| Lane setup WNS | 0 | -2.716 ns; -1.915 ns after the ECO stage | lane-11, lane-12 |
| Lane hold WNS | 0 | -0.507 ns; -0.237 ns after the ECO stage | lane-11, lane-12 |
| Lane slew and capacitance misses | 0 | 256 and 101; 44 and 66 after the ECO stage | lane-11, lane-12 |
| Lane static IR drop | 0.6% | 0.304% | lane-11 |
| Lane power, full-rate workload | no limit (figure only) | 97.6 mW (clock 44.8 mW) | lane-11 |
| Lane clock latency and skew, own registers | 0.6 ns skew over both levels | 2.583 ns, 0.612 ns | lane-11 |
| Top setup and hold WNS | 0 | -0.546 ns, -0.50 ns (lane 3's outputs to the frame builder) | top-04 |
| Top static IR drop | 1.0% | 14.7% (VDD), 16.1% (VSS) at lane 3 | top-04 |
| Top routing | no short | 8 shorts of the top's VSS rails to the lanes' final obstructions | top-04 |
| Insertion delay and skew over both levels (flat, estimate) | 5.1 ns, 0.6 ns | 6.65 ns, 2.69 ns; the flat run fails for 2,595 drivers without parasitics | top-04 with lane-11 |
| Scan chains, balance | 8 per lane and 4 at the top, within 2% | 8 of 897 flops, 10 lockup latches; 4 of 759, 5 latches | lane-11, top-04 |
| Scan shift, reset, BIST through the TAP on the final netlists | pass | pass, pass, pass | top-04 with lane-11 |
| Hold-buffer area | under 10% of cell area | lane 0.44%, top 3.12% | lane-11, top-04 |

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

- Timing closure of the routed lane: the ECO stage halved the setup miss,
  and a second round on extracted parasitics is the next step (run lane-12).
- The top is to be rebuilt with the final lane views: its rails short to the
  lanes' final obstructions and its hold misses come from the routed lane's
  output timing (run top-04).
- The top's power grid drops 14.7% at lane 3 against 1.0%.
- The top's clock tree: the lanes' clock pins arrive 0.52 ns apart and the
  top's own registers up to 6.3 ns, so insertion and skew over both levels
  miss by far (estimates from the flat sessions, which themselves fail for
  want of parasitics on 2,595 drivers).
- The top's DRC with the lanes merged had not finished when this was written.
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
| `make lane-eco` | Timing and electrical repair of the routed lane, finished to GDS in `build/roi_lane/eco` |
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
