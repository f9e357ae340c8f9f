# Pantino-ROI

Pantino-ROI is the region-of-interest hit concentrator at the core of a
pixel-detector module controller. It takes hits from 16 front-end links,
files them by time into overlapping 512 ns slices, and when a slice is old
enough to be complete it corrects, orders and filters the slice's hits against
a table of ROI windows, sending one CRC-protected frame per slice on a 64-bit
uplink. A 16-bit downlink carries configuration and ROI requests. It is built
in IHP SG13G2 at 115 MHz as four identical lane partitions (`roi_lane`) under a
shared top (`roi_top`), with 18 SRAMs, full scan, memory BIST and a JTAG TAP.

The design is **not signed off**. The figures below are of the lane
partition of run lane-16 (flow of commit d1fd7e5), rebuilt by `make signoff`
from an empty build folder with two repairs on sign-off's extraction, and of
the top of run top-10 (flow of commit 332474d) built on it. Setup and hold
pass at both levels in every mode, and flat timing over both levels meets
every limit, with 0.443 ns of clock skew. Open are one slew miss and four
antenna nets in the lane, and four antenna nets at the top (28 in top-08).
`make signoff` has not yet run through in one go. The RTL is that of
fd8ca6b. Each miss stands in `signoff/pending` with its figure.

![Routed lane partition, run lane-16](runs/lane-16-routed.png)

The picture is one lane partition after its second repair and a fresh
detailed route (run lane-16): the ingest band at the top, the two bank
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
stated. The tops of top-08 to top-10 hold the lane of lane-16 (top-07 held
lane-15, top-06 lane-14).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, hits accepted per lane | 1,000 per kcycle | 1,000 per kcycle, 0 lost | bench `workload`, lane-16 and top-10 |
| Bench runs on the RTL, gate-level runs | all pass | 12 of 12; 24 of 24 gate-level at each level | lane-16, top-10 |
| Line and branch coverage | 90%, 90% | top 99.5%, 98.3%; lane 99.2%, 97.9% | top-10, lane-16 |
| Mutants caught, all and control | 85%, 70% | top 100% and 85%; lane alone 90% and 100% (survivors 7, 20 and 31) | top-10, lane-16 |
| Lane synthesized cells (bar 1.5 x 36,000) | 54,000 | 47,524 (40,294 logic) | lane-16 |
| Lane routing, DRC, LVS | clean | 0 violations, DRC pass, LVS pass | lane-16 |
| Lane antennas | none | 4 nets on Metal2 (ratios 571.9, 402.9, 356.1 and 243.6, limit 200); the strict check of `tests/cases/strict_antenna.py` finds these and 3 more (up to 234.3) | lane-16 |
| Lane setup and hold WNS | 0 | +0.084 ns; +0.029 ns (fast corner), every mode | lane-16 |
| Lane slew and capacitance misses | 0 | 1 (bank 3's A_DIN[36], 0.623 ns against 0.595) and 0 | lane-16 |
| Lane static IR drop | 0.6% | 0.09% | lane-16 |
| Lane power, heavier of full-rate workload and all-bank BIST run | no limit (figure only) | 88.0 mW; all-bank BIST run 75.4 mW (`signoff run --only power -D power_run=bist_traffic`) | lane-16 |
| Lane clock latency and skew, own registers | 0.6 ns skew over both levels | 1.791 ns, 0.238 ns; clock-pin slew 49.8 ps at typical | lane-16 |
| Top setup and hold WNS | 0 | +0.920 ns; +0.011 ns at the fast corner, +0.145 ns at the slow | top-10 |
| Top static IR drop | 1.0% | 0.58% at 394.3 mW with the lanes' own runs' power | top-10 |
| Top routing, DRC, LVS of the top's own wiring | clean | 0 violations, pass (lanes as black boxes, passed in their own run; extra rules left out as at a release), pass | top-10 |
| Top antennas | none | 4 nets (ratios 272 to 939); the lanes' inputs not judged by sign-off for want of antenna values in their abstract | top-10 |
| Top slew, capacitance and fanout misses | 0 | 0, 0, 0 | top-10 |
| Top port registers off the mean clock arrival | 0.5 ns | 0.100 ns at most (scan_lockup_2, fast corner), all within | top-10 |
| Top clock: mean arrival, skew, clock-pin slew (slow; slew at typical) | 5.1 ns insertion, 0.6 ns skew | 4.081 ns, 0.274 ns over the top's registers (0.518 ns in top-09), 102.6 ps | top-10 |
| Insertion delay and skew over both levels (flat, extracted) | 5.1 ns, 0.6 ns | 4.531 ns, 0.443 ns at the slow corner; 2.104 ns, 0.331 ns at the fast; every mode the same | top-10 with lane-16 |
| Flat timing over both levels (extracted) | 0 | setup +0.084 ns; hold +0.029 ns at the fast corner, every mode | top-10 with lane-16 |
| Scan chains, balance | 8 per lane and 4 at the top, within 2% | 8 of 896 to 897 flops (0.11%), 10 lockup latches; 4 of 759, 5 latches | lane-16, top-10 |
| Scan shift, reset, BIST through the TAP on the final netlists | pass | pass, pass, pass | top-10 with lane-16 |
| Hold-buffer area | under 10% of cell area | lane 0.37%, top 1.42% | lane-16, top-10 |
| Utilization after the tree and repairs | 52% at floorplan (the starting figure) | lane 66.1% (output band 75.9%, readout 65.4%, ingest 66.3%); top regions downlink 66.0%, uplink 61.5%, 17.1% of all placeable area | lane-16, top-10 |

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
  on a bad input. All ran on lane-16 with top-10: the netlist simulations
  and level figures on the final databases, flat timing and insertion on
  sign-off's netlists and extraction of both levels with every loaded net
  annotated, the strict antenna check on the top's GDS with the lanes.
- The lane's proofs: with register arrays keeping their names through
  synthesis, the final netlist of lane-16 matches the synthesized one
  (all 7,175 registers' next states, clocks and resets, 81 outputs and
  1,136 macro inputs, with scan held off).
- The lane's clock: a trunk from the pin buffer through the west channel and
  one tree per band, so that no clock net crosses a bank pair. Lane-16
  signs off with 0.238 ns of register skew and 1.791 ns of latency at the
  slow corner, and the clocks check passes.
- The lane's timing: lane-16 meets setup (+0.084 ns) and hold (+0.029 ns
  at the fast corner) in every mode. Its second repair gave a strong
  driver to every net that crosses a bank pair with under 1.5 ns of slack
  or over 0.15 pF, so that the fresh route's new wires no longer decide
  the slack.
- The lane's timing views carry no derates of their own: a fast view of
  lane-16 written with the SDC's derates removed had the same values in
  all 1,567 arcs as the one written with them, so the top's derates apply
  once.
- Flat timing over both levels in every mode and corner: setup +0.084 ns,
  hold +0.029 ns, insertion 4.531 ns and skew 0.443 ns at the slow corner,
  2.104 ns and 0.331 ns at the fast (limits 5.1 and 0.6 ns; run top-10
  with lane-16). The flow repairs the top's scan outputs 0.15 ns harder
  for hold than sign-off reads them, which cleared top-08's flat miss at
  scan_out[35], and a dlygate4sd1 ahead of the west cluster's tap buffer
  brought that cluster into the other arrivals (`runs/top-09.rst`,
  `runs/top-10.rst`).
- Setup and hold at both levels' own sign-off, in every mode and corner
  (lane-16, top-10).
- OpenRCX (the flow's and sign-off's extraction) stops with signal 11 on
  some routed tops unless the wires of a few nets are removed.
  `flow/roi_top/rcx_search.py` finds those nets by removing wires in
  halves (five nets in 73 extractions on top-09), and the top's ECO stage
  routes them again.

Open, each with its figure in `signoff/pending`:

- The lane (run lane-16): one slew miss at the slow corner (bank 3's
  A_DIN[36], 0.623 ns against 0.595) and four antenna nets on Metal2
  (ratios 243.6 to 571.9), which three rounds of diodes did not clear.
  The pin's driver stands across the bank from it, some 400 um of wire.
  `make lane-eco-pins` puts an sg13g2_buf_8 beside the pin and routes
  only its two nets again. On lane-16 it cleared the miss with setup and
  hold unchanged (+0.088 and +0.029 ns) and no new antenna net, in
  sign-off's parasitics, electrical, antenna and slack checks; the lane's
  full sign-off and a top on its views were not run (`runs/lane-18.rst`).
  The diodes of the antenna nets were placed 30 to 100 um from their
  pins, and a trial that moved them beside the pins did not clear the
  nets, since the router joined them elsewhere. Both ECO rounds route
  the whole lane afresh, because the incremental route stopped with
  DRT-1231 (a pin without an access point) on lane-14's second round and
  on lane-16's first. A third round (lane-17, `make lane-eco3`) left one
  antenna net but missed setup by 0.120 ns and the same slew pin by more,
  so it was not taken (`runs/lane-17.rst`).
- The top (run top-10): four antenna nets (ratios 272 to 939). The global
  route hook now repairs antennas after its own buffers, with a 20%
  margin, and the ECO stage makes one round of diodes ahead of its edits.
  A detailed route after a round of diodes on the ECO's own routes
  stalled in its third iteration on top-08 and top-09 (one worker on one
  core for over 40 minutes, its memory growing), so the nets that the
  ECO's own route leaves stay open. The top's `levels` check waits on
  the lane.
- `make signoff` has not yet run through in one go. Its first run from an
  empty build folder stopped three times on tool faults
  (`runs/make-signoff-01.rst`). Each fault now has a way round in the flow
  (the lane's rounds route afresh, the top's diode round comes ahead of
  its edits, the extraction search is a make target), and the lane's
  views are now a file target, but the whole run was not repeated.
- The kit's antenna deck counts a diode that only a higher metal joins, so
  `tests/cases/strict_antenna.py` runs a copy that counts it per metal
  level (`make strict-antenna`, on the top's GDS with the lanes). On
  lane-16's own GDS it finds the four nets above and three more (ratios
  211.7 to 234.3). On top-10's GDS with the lanes (40 minutes at 3
  threads) it marks 31 gate polygons, lane-16's 16 among them (reported
  once, in the lane's cell), worst ratio 956.8 at the top's net10948
  (939.0 in sign-off's reading); top-08's GDS had 88, worst 1496.

## Building and testing

The project needs the installed tools of this machine: `signoff` (the
project's sign-off command, which judges what the flow builds), Yosys with
`read_slang`, OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Verilator,
Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the RTL bench, coverage and mutants, the lane through global placement with its checks, and the early sign-off of both levels, the three parts side by side (logs in `build/ci`). `.ci/run` passed on a fresh clone of commit a0e4e8e with an empty home in 14.1 minutes at 12 threads, beside a 3-thread run of the strict antenna check |
| `make lane`, `make top` | A level from RTL to GDS; `make lane-views-final` writes the final lane's LEF and timing views for the top, one corner a session |
| `make lane-eco`, `make lane-eco2`, `make lane-eco3` | First, second and third repair of the routed lane on sign-off's extraction (`eco_spef.tcl`), finished to GDS in `build/roi_lane/eco`, `eco2` and `eco3`; each routes the lane afresh; `LANE_FINAL` in the Makefile names the one that the top, the views and sign-off take (now the second; the third was a trial, `runs/lane-17.rst`) |
| `make lane-eco-pins` | Buffers beside the far macro pins listed in `flow/roi_lane/pin_buffers.txt` on the second round's lane, with only their nets routed again (`eco_pins.tcl`), finished to GDS in `build/roi_lane/eco_pins`; not yet the lane that the top takes |
| `make top-eco` | The top's own work on its routed database: the nets on which OpenRCX stops, found by `rcx_search.py`, one round of antenna diodes, net names, tap clearance, delay cells of `eco_hold.txt` and clock delay cells of `eco_clock.txt`, finished to GDS in `build/roi_top/eco` |
| `make signoff` | Every level from a clean checkout to GDS, then `signoff` on both levels (with `--record`, which writes `runs/signoff.csv`) and the project's own checks, with a pass or FAIL line and the time per step in `build/signoff/steps.txt`; once the lane's views are written, the top's build and sign-off run beside the lane's sign-off, each at half the threads |
| `make flat-timing`, `make level-checks`, `make netlist-sims`, `make strict-antenna` | The project's own checks on the final databases, GDS and sign-off outputs |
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
