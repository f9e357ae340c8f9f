# Pantino-ROI

Pantino-ROI is the region-of-interest hit concentrator at the core of a
pixel-detector module controller. It takes hits from 16 front-end links,
files them by time into overlapping 512 ns slices, and when a slice is old
enough to be complete it corrects, orders and filters the slice's hits against
a table of ROI windows, sending one CRC-protected frame per slice on a 64-bit
uplink. A 16-bit downlink carries configuration and ROI requests. It is built
in IHP SG13G2 at 115 MHz as four identical lane partitions (`roi_lane`) under a
shared top (`roi_top`), with 18 SRAMs, full scan, memory BIST and a JTAG TAP.

![Routed top with its four lanes, top-24 with lane-20](runs/top-24-lanes.png)

The picture is the routed top-24 with four copies of lane-20, drawn from the
merged GDS (`flow/common/layout_picture.py`; cell and power layers left out).
The lanes stand side by side along the north edge, each with its two bank
pairs. The top's band runs along the south edge, with the frame buffer's two
SRAMs in its middle. `runs/lane-20-routed.png` shows one lane alone.

## Targets and results

The RTL, constraints and scan flow changed after release 1.0: the top takes
no lane transfer launched before a reset or BIST hold, `rst_n` clears the
BIST done flag alone, `scan_en` is timed in shift mode, and lockup latches
stand wherever a chain passes from one clock-tree branch to another. Lane-21
is laid out and signed off (SIGNOFF PASS roi_lane); top-25 is laid out and
its sign-off has not finished, so every figure below is still that of
release 1.0.

The targets are the specification's. Sign-off figures are extracted, with 5%
OCV, at the slow corner for setup and the fast corner for hold unless stated.
Lane figures are of run lane-20 and top figures of run top-24, as release 1.0
(commit 9433d81) rebuilt them with `make signoff` from a fresh clone into an
empty build folder, with the same databases and figures
(`runs/release-02.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clocks | `clk` 115 MHz (8.695 ns), 25 MHz in shift; `tck` 20 MHz | constrained as such in every mode at both levels | lane-20, top-24 |
| Setup, every mode, at the slow, typical and fast corners | 0 ns (the target is the slow corner) | lane +0.087, +0.763, +0.901 ns (func, capture and bist alike; shift +16.17 ns at slow); top +0.161, +2.102, +2.717 ns (func, capture, bist and tap alike; shift +4.09 ns at slow) | lane-20, top-24 |
| Hold, every mode, at the slow, typical and fast corners | 0 ns | lane +0.167, +0.090, +0.029 ns; top +0.120, +0.085, +0.060 ns; shift the same within 0.1 ps | lane-20, top-24 |
| Uncertainty and OCV | setup 0.26 ns, hold 0.05 ns, 5% OCV | applied in every mode and corner | lane-20, top-24 |
| Port budgets | links 3.1 ns in; downlink and uplink 4.3 ns in and out; TAP 40% of `tck` | met in every mode; port registers within 0.171 ns of the mean clock arrival (limit 0.5 ns) | top-24 |
| Insertion delay and skew over both levels, every mode | 5.1 ns, 0.6 ns | 4.456 ns, 0.422 ns at the slow corner; 2.060 ns, 0.310 ns at the fast | top-24 with lane-20, `make flat-timing` |
| Flat timing over both levels | 0 ns | setup +0.087 ns; hold +0.029 ns at the fast corner, every mode | top-24 with lane-20 |
| Chain balance | within 2% at each level | lane 8 chains of 896 to 897 flops (0.11%); top 4 of 759 (0%) | lane-20, top-24 |
| Hold-buffer area | under 10% of cell area | lane 0.37%, top 1.81% | lane-20, top-24 |
| Static IR drop per rail at 1.25 times the heavier load, both levels added | 2% per rail | top VDD 0.573%, VSS 0.549%; lane VDD 0.094%, VSS 0.087% (full-rate workload, the heavier at both levels); sum times 1.25: VDD 0.835%, VSS 0.795%, the static drop scaled linearly (spec section 10.1) | top-24, lane-20 |
| Throughput | 1 hit per cycle per lane | 1,000 hits per kcycle per lane, 0 lost | bench `workload`, top-24 |
| Placed cells against the plan | about 84,000 | 220,967 logic, buffer and clock cells (2.63 times; 262,106 with ties and diodes); spec section 7.2 | lane-20, top-24 |
| Outline | 5:2, fixed at RTL freeze: top 14,632,000 um2, lane 2,957,000 um2 | top 6048.00 x 2419.20 um (14,631,322 um2); lane 1473.12 x 2007.18 um (2,956,817 um2) | top-24, lane-20 |
| Utilization | 52% at floorplan | lane 51.9%, top regions 52.0% at floorplan; after the tree and repairs lane 66.1% (bands 65.4% to 76.0%), top regions 61.1% to 65.5% | lane-20, top-24, `make level-checks` |
| Channels between partitions | at most 40 um | 39.84 um between each pair of lanes | top-24 |
| Scan shift, reset and BIST simulations on the final netlists | pass | every chain shifts, captures and unloads at both levels, each SRAM model message with its reason (2,052 lane, 9,152 top); no control output unknown after reset; BIST through the TAP passes clean and finds five faulty macros | top-24 with lane-20, `make netlist-sims` |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% of mutants, 70% of control mutants | 12 of 12 runs; top 99.5% and 98.3%, lane 99.2% and 97.9%; top 100% and 85%, lane 90% to 96.7% (with the load, section 3 of `runs/release-02.rst`) and 100% | top-24, lane-20 |
| Sign-off | SIGNOFF PASS at each level | **SIGNOFF PASS roi_lane** (29 checks; 30 at the release bars), **SIGNOFF PASS roi_top** (30 checks; 31 at the release bars) | lane-20, top-24, release 1.0 |

## Release

Release 1.0 is commit 9433d81. A fresh clone of it rebuilt both levels with
`make signoff THREADS=14` in 2 hours 34 minutes, every step passing, and
`signoff run --release` passed on both levels of that build
(`runs/release-02.rst`). CI passed on a fresh clone of 9433d81 with an empty
home in 9.1 minutes. Later commits change only documents, run records, and
`tests/cases/worst_paths.py` with its target `make worst-paths`, which `make
signoff` does not run.

## Status

Closed:

- Both levels are signed off within the frozen outline, and every check of
  the project's own that `make signoff` runs passes. `tb/pending` is empty
  and removed. `signoff/pending` holds one row, `handoff_check`: the
  hand-off views against sign-off, which `make signoff` does not run (see
  Open).
- The RTL is frozen at fd8ca6b. Scripts for every stage from synthesis to
  the ECOs rebuild both levels with `make signoff`.
- Hand-off views for chip integration (`make handoff`, `doc/integration.rst`):
  GDS, abstract, Liberty views of the functional mode at three corners and
  of shift and capture at the slow and fast, netlists, SPEF, constraints of
  every mode, the scan chains and the TAP sequences in STIL.

Open (notes, not misses):

- Sign-off's equivalence checks are not full proofs: at the top 50 of
  11,388 compare points (`u_uplink.header_part`), and in the lane's
  comparison of its final netlist with the RTL 121 of 22,744
  (`u_binner.write_word`), rest on 20,000 random cycles.
- Sign-off does not judge antennas at the lanes' inputs, for want of
  antenna values in the lane's abstract. The strict check of the top's GDS
  with the lanes (`tests/cases/strict_antenna.py`) covers them and passes.
- Control mutants 95, 96 and 99 survive at the top (85% against 70%), and
  mutant 7 in the lane alone; top mutant 5 counts as equivalent only while
  sign-off's proof ends within its CPU budget, and lane mutants 20 and 31
  only while its proof and set-aside analysis finish in time. New bench
  phases reach the logic of each, and none changes an output that the
  block defines (specification, section 11.2), so no test can catch them.
- The hand-off views keep one arc per output, the latest, so they overstate
  the hold slack at `ul_valid` (two paths, through `output_valid` and the
  reset) by up to 0.83 ns; `make handoff-check` fails on it. Sign-off meets
  hold there with 0.994 ns at the slow corner and 0.344 ns at the fast
  (`doc/integration.rst`, section 9).
- No SRAM input is held in scan mode, so the macros are written during shift
  and their outputs are unknown in capture (specification, section 11.1).
  The 44 cells a lane and 7 at the top that drive only functional SRAM
  inputs are tested neither by scan nor by BIST.
- OpenRCX stops with signal 11 on some routed tops unless a few nets are
  routed again (`flow/roi_top/rcx_search.py`); the tree builder can leave a
  cloned clock gate's clock input open (`flow/roi_top/clock_gate_clones.tcl`
  connects it). Both faults lie in the tools and are worked around.
- The pin-position code is repeated in four flow scripts, and the clock
  leaves' name prefix `clk_regs_` is written into two; mending them would
  rebuild signed-off stages.

The history of the runs is in `runs/README.rst`.

## Building and testing

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command, which judges what the flow builds), Yosys with
`read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` is
a link to a folder under `/var/cache` and is not committed.

| Command | What it does |
|---|---|
| `make ci` | The test command (`.ci/run`): sign-off of the RTL bench, coverage and mutants, the lane through global placement with its checks, and the early sign-off of both levels, side by side (logs in `build/ci`) |
| `make signoff THREADS=14` | Every level from a clean checkout to GDS, ECOs included, then `signoff` on both levels with `--record` (`runs/signoff.csv`), the project's own checks and the hand-off views, with the time and a pass or FAIL line per step in `build/signoff/steps.txt` (about 2 hours 45 minutes) |
| `make lane`, `make top` | A level from RTL to GDS |
| `make lane-eco`, `make lane-eco2`, `make lane-eco-pins` | The repairs of the routed lane on sign-off's extraction; `lane-eco-pins` writes the final lane (`build/roi_lane/eco_pins`) |
| `make top-eco` | The top's own work on its routed database, finished to GDS in `build/roi_top/eco` |
| `make signoff-lane`, `make signoff-top` | `signoff run` on the final database of a level |
| `make flat-timing`, `make level-checks`, `make netlist-sims`, `make strict-antenna` | The project's own checks on the final databases, GDS and sign-off outputs |
| `make worst-paths` | The five worst setup and hold endpoints of every mode of both levels (`runs/closure-01.rst`) |
| `make handoff`, `make handoff-check` | The hand-off views in `build/handoff` (`doc/integration.rst`), read back; their arcs against the top's sign-off reports |
| `python3 model/gen_vectors.py` | Regenerates the bench vectors in `tb/vectors` from the reference model |

## Contents

| Path | Contents |
|---|---|
| `doc/` | Specification (`spec.rst`), interface (`interface.rst`), integration notes (`integration.rst`), design review (`design_review.rst`) |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/` | Reference model and vector generator |
| `tb/` | Top-level bench, SRAM simulation models with fault injection, vectors |
| `constraints/` | SDC by level, mode and interface |
| `flow/` | OpenROAD-flow-scripts configuration, hooks and floorplan generators per level |
| `signoff/` | Sign-off configurations and locked limits |
| `tests/cases/` | The project's own checks |
| `runs/` | Run table, run records, layout pictures and report excerpts |
