# Pantino-ROI

Pantino-ROI is the region-of-interest hit concentrator at the core of a
pixel-detector module controller. It takes hits from 16 front-end links,
files them by time into overlapping 512 ns slices, and when a slice is old
enough to be complete it corrects, orders and filters the slice's hits against
a table of ROI windows, sending one CRC-protected frame per slice on a 64-bit
uplink. A 16-bit downlink carries configuration and ROI requests. It is built
in IHP SG13G2 at 115 MHz as four identical lane partitions (`roi_lane`) under a
shared top (`roi_top`), with 18 SRAMs, full scan, memory BIST and a JTAG TAP.

The design is **not signed off**. See the status below.

![Placed lane partition, run lane-04](runs/lane-small.png)

The picture is one lane partition after detailed placement (run lane-04):
the four banks (pink keep-outs) in back-to-back pairs on the east side, the
ingest band (olive) and binner (red) to the north, the sorter (brown) and
readout (navy) between the pairs, and the ROI matcher (green) beside the
southern pair.

## Targets and results

The targets are the specification's. Figures name the run that made them,
and every run is on the RTL of commit 357280c unless the run record says
otherwise. Figures from placement use an ideal clock and estimated wires.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, hits accepted per lane | 1,000 per kcycle | 1,000 per kcycle, 0 lost | bench `workload`, signoff in CI, 5846415 |
| Bench runs on the RTL | all pass | 12 of 12 | signoff bench in CI, 5846415 |
| Line and branch coverage | 90%, 90% | 99.5%, 98.3% | signoff coverage, 357280c |
| Mutants caught, all and control | 85%, 70% | 100% (30 of 30), 80% (16 of 20) | signoff mutants in CI, 5846415 |
| Lane logic cells (planned 18,000, bar 1.5 x 36,000) | 54,000 | 39,424 | lane-04 |
| Lane setup WNS, slow corner, placed | -0.43 ns (5% of the period) | +0.332 ns | lane-04 |
| Top setup WNS, slow corner, placed | -0.43 ns | -0.244 ns, with the lane's views after its tree | top-02 |
| Top global route overflow | 0 before detailed routing | 0 | top-02 |
| Utilization at floorplan, top | 52% | 51.4% and 49.2% in the logic regions, 41.8% over all placeable area | top-02 |
| Utilization at floorplan, lane | 52% | 52.2% of 1.590 mm2 | lane-03 |
| Scan chains per lane, balance | 8, within 2% | 8 of 897 flops, 10 lockup latches | lane flow in CI, 5846415 |
| Lane clock skew over its registers | 0.6 ns for both levels | 0.66 ns (lane alone) | lane-03 |
| Lane mean insertion delay | 1.8 ns planned (5.1 ns in all) | 2.25 ns | lane-03 |
| Setup and hold, every mode, both corners, extracted | no violation | not measured | |
| Static IR drop | 0.6% lane, 1.0% top | not measured | |
| Hold buffers | under 10% of cell area | not measured at sign-off | |
| DRC, LVS, antennas | clean | not measured | |

## Status

Closed:

- The specification, interface description, design review table and the
  Python reference model.
- The RTL at full size (four lanes of 4 banks, 8 ROI windows each, the
  512x64 frame buffer, BIST engines and the TAP), with the self-checking bench
  passing all twelve runs and its coverage and mutant bars.
- Constraints for every mode at both levels, and both levels through detailed
  placement on their floorplans, the top with the lane's real views and no
  global-route overflow.

Open, each with its figure in the table above or in `runs/`:

- No level is routed, so nothing beyond placement is signed off. `make
  signoff` has not been run.
- The lane's clock tree spreads 0.66 ns over its own registers, more than
  the skew budget that both levels share.
- The top's placed timing swings with its floorplan, because the frame
  builder's per-lane queues hang off shared control 1.4 to 3 mm away (run
  top-02). Its utilization over all placeable area is 41.8%, since the link
  strip and the west region are nearly empty, and the top floorplan check
  fails on that. The south band is 347.76 um, above the 300 um first planned,
  to give the nets over the frame buffer a routing corridor.
- The lane counts 39,424 logic cells against the 18,000 planned. It passes
  the sign-off bar of 1.5 times the locked 36,000, but the die grows with it.
- `signoff/pending` lists the two misses measured so far by the project's
  own checks (the lane's clock skew and the top's overall utilization). No
  full `signoff run` has been made, so it lists no sign-off check yet.
- The scan shift simulation, the four-state reset simulation, flat timing
  across the hierarchy, the insertion-delay and skew script, the hold-buffer
  area script and the BIST simulation on the final netlist are not written
  yet.

## Building and testing

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command, which judges what the flow builds), Yosys with
`read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL bench, coverage and mutants, the lane through global placement with its checks, and the early sign-off of both levels. On a fresh clone with an empty home it took 25 minutes at the 12 threads that CI uses (9 of them in the mutant check), over the 20-minute aim, and 39 minutes at 4 threads |
| `make lane-place`, `make top-place` | A level through detailed placement |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` and the project's own checks |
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
