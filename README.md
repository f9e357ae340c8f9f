# Pantino-ROI

Pantino-ROI is the region-of-interest hit concentrator at the core of a
pixel-detector module controller. It takes hits from 16 front-end links,
files them by time into overlapping 512 ns slices, and when a slice is old
enough to be complete it corrects, orders and filters the slice's hits against
a table of ROI windows, sending one CRC-protected frame per slice on a 64-bit
uplink. A 16-bit downlink carries configuration and ROI requests. It is built
in IHP SG13G2 at 115 MHz as four identical lane partitions (`roi_lane`) under a
shared top (`roi_top`), with 18 SRAMs, full scan, memory BIST and a JTAG TAP.

![Routed top with its four lanes, top-29 with lane-22](runs/top-29-lanes.png)

The picture is the signed-off top-29 with four copies of lane-22, drawn from
the merged GDS (`flow/common/layout_picture.py`; cell and power layers left
out). The lanes stand side by side along the north edge, each with its two
bank pairs. The top's band runs along the south edge, with the frame
buffer's two SRAMs in its middle.

## Targets and results

The RTL, constraints and scan flow changed after release 1.0: the top takes
no lane transfer launched before a reset or BIST hold, `rst_n` clears the
BIST done flag alone, `scan_en` is timed in shift mode, and lockup latches
stand wherever a chain passes from one clock-tree branch to another. The
figures below are of lane-22 and top-29, built and judged by one `make
signoff THREADS=12` from an empty build folder at commit 10aa2c3
(`runs/make-signoff-08.rst`); rows marked (r) are still those of release 1.0
(lane-20, top-24). top-29 differs from top-28 only in the TopMetal2 of its
south supply taps.

The targets are the specification's. Sign-off figures are extracted, with 5%
OCV, at the slow corner for setup and the fast corner for hold unless stated.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clocks | `clk` 115 MHz (8.695 ns), 25 MHz in shift; `tck` 20 MHz | constrained as such in every mode at both levels | lane-22, top-29 |
| Setup, every mode, at the slow, typical and fast corners | 0 ns (the target is the slow corner) | 0 ns at both levels in every mode and corner, at the data pins of lockup latches that borrow time | lane-22, top-29 |
| Hold, every mode, at the slow, typical and fast corners | 0 ns | lane +0.214, +0.081, +0.017 ns (`scan_out[1]`, from the falling edge); top +0.171, +0.107, +0.058 ns (frame buffer SRAM `A_MEN` from `u_frame_build/write_enable`) | lane-22, top-29 |
| `scan_en` in shift, from the port to every scan enable | tester changes it 0 to 16 ns after a `clk` edge; next edge 40 ns after | lane setup +15.797 ns (slow), hold +0.500 ns (fast); top setup +18.539 ns (slow, `u_lane3/scan_en`), hold +0.166 ns (fast) | lane-22, top-29, `make worst-paths` |
| Lockup latches where a chain passes from one clock branch to another | every crossing | lane 19 (8 chains), top 12 (4 chains); `make level-checks` finds no crossing without one | lane-22, top-29 |
| Uncertainty and OCV | setup 0.26 ns, hold 0.05 ns, 5% OCV | applied in every mode and corner | lane-22, top-29 |
| Port budgets | links 3.1 ns in; downlink and uplink 4.3 ns in and out; TAP 40% of `tck` | met in every mode (sign-off); port registers within 0.103 ns of the mean clock arrival (limit 0.5 ns), and within 0.177 ns in shift with the scan ports' flops (limit 1.2 ns) | top-29 |
| Insertion delay and skew over both levels, every mode | 5.1 ns, 0.6 ns | 4.489 ns, 0.414 ns at the slow corner; 2.089 ns, 0.325 ns at the fast | top-29 with lane-22, `tests/cases/clock_insertion.py` |
| Flat timing over both levels | 0 ns | setup 0 ns (the lending latches, as above); hold +0.171 ns at the slow corner, +0.058 ns at the fast, every mode | top-29 with lane-22, `tests/cases/flat_timing.py` |
| Chain balance | within 2% at each level | lane 8 chains of 896 to 897 flops (0.11%); top 4 of 759 (0%) | lane-22, top-29 |
| Hold-buffer area | under 10% of cell area | lane 0.38%, top 1.56% | lane-22, top-29 |
| Static IR drop per rail at 1.25 times the heavier load, both levels added | 2% per rail | top 0.574% VDD, 0.549% VSS; lane 0.089% VDD, 0.085% VSS; sum times 1.25: VDD 0.829%, VSS 0.792%, the static drop scaled linearly (spec section 10.1) | top-29, lane-22 |
| Throughput | 1 hit per cycle per lane | 1,000 hits per kcycle per lane, 0 lost | bench `workload`, top-29 |
| Placed cells against the plan | about 84,000 | 221,022 logic, buffer and clock cells (2.63 times; 262,398 with ties and diodes); spec section 7.2 gives the tables | lane-22, top-29 |
| Outline | 5:2, fixed at RTL freeze: top 14,632,000 um2, lane 2,957,000 um2 | top 6048.00 x 2419.20 um (14,631,322 um2); lane 1473.12 x 2007.18 um (2,956,817 um2); the sign-off goal passes at both levels | top-29, lane-22 |
| Utilization | 52% at floorplan | (r) lane 51.9%, top regions 52.0% at floorplan; after the tree and repairs lane 66.2% (bands 65.5% to 76.5%), top regions 61.3% to 65.4% | lane-22, top-29, `make level-checks` |
| Channels between partitions | at most 40 um | 39.84 um between each pair of lanes | top-29 (same floorplan as top-26 but for the south taps) |
| Scan shift, reset and BIST simulations on the final netlists | pass | every chain shifts, captures and unloads at both levels; no control output unknown after reset; BIST through the TAP passes clean and finds five faulty macros (`make netlist-sims`; SRAM model messages 2,052 lane, 9,287 top, each after a change of its `BIST_EN` flop) | top-29 with lane-22, `tests/cases/scan_shift.py`, `reset_x.py`, `bist_tap.py` |
| Testbench, coverage, mutants | every run passes; 90% lines and branches; 85% of mutants, 70% of control mutants | 12 of 12 runs; top 99.5% and 98.3%, lane 99.2% and 97.9%; top 100% and 85%, lane 93.3% and 100% (the lane's figure reads 90% to 96.7% with the machine's load, `runs/release-02.rst`) | top-29, lane-22 |
| Sign-off | SIGNOFF PASS at each level | **SIGNOFF PASS roi_lane** (29 checks), **SIGNOFF PASS roi_top** (30 checks), in one `make signoff` from an empty build folder, the kit's DRC deck with its extra rules (862 rules) finding no marker at either level; again with `--release` (30 and 31 checks, which leaves out the extra rules) | lane-22, top-29 |

## Release

Release 1.0 is commit 9433d81 (lane-20, top-24). A fresh clone of it rebuilt
both levels with `make signoff THREADS=14` in 2 hours 34 minutes, and
`signoff run --release` passed on both levels (`runs/release-02.rst`).
Its top draws the six south supply taps as top-28 did, each a solid
TopMetal2 finger 300 um wide (the same `taps.tcl`), which breaks the kit's
slit rule Slt.c.TM2, as found on top-28's GDS; the top's sign-off then left
out the kit's extra rules, which hold that rule. The release's GDS itself
was not checked again.

The RTL of this change with lane-22 and top-29 passed `signoff run
--release` on both levels (30 and 31 checks) on the databases of
`runs/make-signoff-08.rst`. A release run of a design over 10,000 cells
leaves out the kit's extra DRC rules whatever the configuration asks; they
are judged, and pass, in the sign-off runs of `make signoff`.

## Status

Figures are of commit 10aa2c3 (the run) and the documents of the commit
that records them.

Closed:

- Both levels are signed off within the frozen outline (lane-22, top-29),
  built and judged by one `make signoff THREADS=12` from an empty build
  folder at 10aa2c3 (`runs/make-signoff-08.rst`), in which every step
  passed, and `signoff run --release` passed on both levels. The lane came
  out with lane-22's sign-off figures in every digit, and the top with
  top-28's but for its fast hold (+0.057703 against +0.057699 ns), power
  (394.811 against 394.812 mW) and VSS drop (0.549% against 0.550%).
- DRC: both levels' sign-off runs the kit's deck with its extra rules
  (`sg13g2_maximal.drc`, which holds the slit rules), 862 rules, and finds
  no marker (a `--release` run leaves the extra rules out on a design of
  this size). The top's six south supply taps are drawn as ten TopMetal2
  strips each, 25.5 um wide and 5 um apart, since TopMetal2 wider than
  30 um needs slits (kit rule Slt.c.TM2). The kit's main and extra rules,
  run by hand on three windows of 660 x 420 um cut from top-29's GDS around
  the south tap pairs, found no marker away from the windows' cut sides.
- The top takes no lane transfer launched before its reset or BIST hold, a
  BIST_STATUS capture racing `rst_n` reads the status or zeros (bench
  `resets`), `scan_en` is timed in shift at both levels, and every chain has
  a lockup latch wherever it passes from one clock branch to another.
- Antennas: the strict antenna check of the merged GDS
  (`tests/cases/strict_antenna.py`) finds no gate over the limit. The lane's
  last ECO gives a diode to every gate within 5% of an antenna limit, and the
  top's ECO puts a buffer beside every frame buffer SRAM input whose net
  spans over 100 um, since the SRAM's abstract understates such a pin's
  antenna ratio (`flow/roi_top/eco_edit.tcl`).
- The hand-off views time every output from the netlist's latest path, and
  an early view per mode and corner from its earliest, for hold. `make
  handoff-check` passes in every view (within 25 ps of sign-off at every
  output).
- `make level-checks`, the netlist simulations, flat timing, `make handoff`
  and `make worst-paths` pass in the same run. CI (`.ci/run`, empty home)
  passed on clones of 10aa2c3 (beside the layout) and 3079b91, in about 9
  minutes each.

Open:

- Sign-off does not check the kit's density rules at either level (its
  note: density was not checked); the flow draws no metal fill.
- Setup slack reads 0 at both levels, because the lockup latches before
  the chain-end latches open on the falling edge and lend time to those
  latches.
- At the inputs the views keep more setup and hold slack than sign-off, up
  to 0.287 ns (`scan_in[35]`, shift, slow), so chip timing must keep that
  margin (integration notes, section 6).
- Sign-off's equivalence checks are not full proofs: at the top 43 of
  11,479 compare points (`u_uplink.header_part`), and in the lane 121 of
  22,744 (`u_binner.write_word`), rest on 20,000 random cycles (release
  run of this change).
- Sign-off does not judge antennas at the lanes' inputs, for want of
  antenna values in the lane's abstract, nor the SRAMs' inner gates, whose
  abstract gives each input one gate area for all of them; the strict check
  covers both. In the lane the SRAM inputs are protected by listed buffers
  and diodes (`flow/roi_lane/pin_buffers.txt`, `pin_diodes.txt`) and the
  5% margin rule, not by a rule like the top's span rule.
- Control mutants 95, 96 and 99 survive at the top (85% against 70%), and
  mutant 7 in the lane, with mutant 20 or 31 or both whenever their proofs
  do not finish within sign-off's time limits (93.3% in this run, 90% to
  96.7% in others, against 85%).
  New bench phases reach the logic of each, and none changes an output that
  the block defines (specification, section 11.2), so no test can catch
  them.
- No SRAM input is held in scan mode, so the macros are written during shift
  and their outputs are unknown in capture (specification, section 11.1).
  The cells that drive only functional SRAM inputs are tested neither by
  scan nor by BIST.
- OpenRCX stops with signal 11 on some routed tops unless a few nets are
  routed again (`flow/roi_top/rcx_search.py`); the tree builder can leave a
  cloned clock gate's clock input open (`flow/roi_top/clock_gate_clones.tcl`
  connects it). Both faults lie in the tools and are worked around.
- The pin-position code is repeated in four flow scripts, and the clock
  leaves' name prefix `clk_regs_` is written into two; `net_driver` in
  `flow/common/scan_lockups.tcl` repeats `driver_of` of
  `flow/roi_lane/clock_balance.tcl`.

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
| `make signoff THREADS=12` | Every level from a clean checkout to GDS, ECOs included, then `signoff` on both levels with `--record` (`runs/signoff.csv`), the project's own checks, the hand-off views and their comparison with sign-off, and the worst paths, with the time and a pass or FAIL line per step in `build/signoff/steps.txt` (3 hours 18 minutes in `runs/make-signoff-08.rst`). The layout depends on the thread count; lane-21, lane-22, top-28 and top-29 were made at 12 (the top at 6, its ECO at 4) |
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
