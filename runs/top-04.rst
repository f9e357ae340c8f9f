.. ============================================================================
.. top-04.rst    Top routed to GDS with the lane of lane-10
.. ============================================================================

top-04: the top routed
======================

The top was built from the RTL of commit fd8ca6b with the timing views of the
lane of lane-10 (taken after its tree, one corner per session) and routed to
GDS. The die is 6048.00 x 2419.20 um (5:2), with a south band of 100 rows
(378 um) that holds a 26-row corridor over the frame buffer.

Scan insertion swapped 3,036 flops (61 TAP flops left out) into four chains
of 759 flops with 5 lockup latches. The clock tree builder, with buffers up to
400 um apart, inserted 33 delay buffers at the root of the top's register tree
to match the lanes' internal delay. Hold repair after the tree added 506
buffers.

The first global route, with the clock free to use any layer, ended without
overflow, but the tree's long branches had been routed on Metal2 and Metal3:
one buffer's delay rose to 1.15 ns at the fast corner and 246 endpoints missed
hold by up to 1.21 ns. With the clock nets held to Metal4 and above
(``flow/roi_top/pre_route.tcl``) global routing again ended without overflow
and its repair left hold at +0.030 ns in the flow's own mode::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          227483         42575           18.72%             0 /  0 /  0
    Metal3          401687        141263           35.17%             0 /  0 /  0
    Metal4          551520         37015            6.71%             0 /  0 /  0
    Metal5          734340        169611           23.10%             0 /  0 /  0
    TopMetal1       152984          1955            1.28%             0 /  0 /  0

Detailed routing ended with no violation and no antenna violation. 1,092 edge
diodes stand beside the gates that the lanes drive, and antenna repair added
128 more. The flow's own timing mode leaves ``scan_en`` free, so repair chased
the scan enable's path to lane 3 at -1.7 ns at the flow's 8.695 ns period,
which sign-off times at the shift period of 40 ns.

The figures from ``tests/cases/level_checks.py`` on this layout::

    standard cells                20245 cells       414113 um2 (128317 fill cells left out)
    hold buffers                    792 cells        12933 um2   3.12 % of cell area (limit 10 %)
    chains                            4 of 759, 759, 759, 759 flops, 5 lockup latches, spread 0.00 %
    region                   placeable um2    cells um2  util %
    west                             27390         2892    10.6
    downlink                        262576       176937    67.4
    uplink                          343404       217643    63.4

The picture ``top-04-routed.png`` shows the routed top with the lanes as
their abstracts, and ``top-04-placed.png`` the placed band by unit.

Sign-off
--------

A ``signoff run`` of ``signoff/roi_top.toml`` with every check but DRC, with
the lane of lane-11 and its final timing views, passed lock, size, design,
structure, placement, equivalence, antenna, grid, coverage, bench, parasitics,
power (437.9 mW on the full-rate workload), corners, gate-level simulation,
RTL proof, LVS, mutants and goals. It failed the following::

    FAIL  slack       setup -0.546 ns (34 endpoints), hold -0.50 ns (215 at the fast corner), scan_out output hold -0.309 ns
    FAIL  ir          drop 14.712% on VDD and 16.063% on VSS at lane 3 (at most 1%)
    FAIL  routing     8 shorts of VSS on Metal1 to the lanes' obstructions
    FAIL  macros      the lane LEF's obstructions differ from those the top was routed with
    FAIL  clocks      port registers up to 1.105 ns from the mean arrival (7 of 92), one clock slew of 163 ps
    FAIL  electrical  28 slew and 35 capacitance misses in the uplink, fanout 16 on the tck root buffer
    FAIL  crossings   scan_in to the lanes outside shift, not yet listed when the run started (passes
                      with the [[crossing]] entry, in a run of the crossings check alone)
    FAIL  levels      the lane's own run fails

The shorts, the macro mismatch and much of the hold miss have one cause: the
top was built with the lane views taken after the lane's tree, and signed off
with the views of the routed lane, whose obstructions on Metal1 to Metal5 and
output timing differ. The top is to be rebuilt with the final views. The DRC
deck on the merged GDS was started in a run of its own and had not finished
when this record was written.

The scan shift, four-state reset and BIST-through-TAP simulations
(``tests/cases``) all passed on the final top netlist with the four lane
netlists of lane-11: 36 chains intact (chains 32 to 35 of 759 flops), ``ul_valid``
and ``tdo`` known for 209 cycles after reset, and BIST status done=1 pass=1 on
the clean run and pass=0 with map 0x22222 on the faulted run.

The all-bank BIST run (``-D power_run=bist_traffic``) gave 85.7 mW for a
lane, against 97.6 mW on the full-rate workload, so the workload sets the
lane's power.

Flat timing across both levels (``tests/cases/flat_timing.py`` and
``clock_insertion.py``) ran on the final netlists of this top and the lane of
lane-11 with the flow's own extraction, since sign-off keeps no SPEF after its
run. Both scripts fail, because 2,595 drivers have no parasitics in that
extraction. Their sessions read, as estimates, a setup TNS of -356 ns at the
slow corner, hold TNS of -90 to -104 ns, insertion up to 6.65 ns and 2.69 ns of
skew over both levels, with the lanes' clock pins at 1.63 to 2.15 ns. The
top's tree therefore needs the lanes' branches balanced and its own register
tree shortened before the top can close.
