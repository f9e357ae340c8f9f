.. ============================================================================
.. lane-12.rst    ECO stage on the routed lane
.. ============================================================================

lane-12: timing and electrical repair of the routed lane
========================================================

The ECO stage (``flow/common/eco.tcl``, ``make lane-eco``) took the routed
lane of lane-11, removed the fill, routed it globally to get parasitics, and
repaired it on them::

    repair_design   126 slew, 38 capacitance and 26 fanout violations: 195 buffers in 188 nets, 3 resized
    repair_timing   46 setup endpoints on global-route parasitics, repaired to +0.073 ns by 12 resizings
    repair_timing   208 hold endpoints, worst -0.903 ns, repaired to +0.050 ns with 178 hold buffers

Incremental global and detailed routing then routed the 2,016 nets that the
repair touched, with three rounds of antenna repair, and the lane was
finished to GDS in ``build/roi_lane/eco``. The stage took 48 minutes at 8
threads, most of it in the four detailed routing passes.

Sign-off on the repaired lane (``--only`` all but the function, mutant, DRC
and LVS checks, which lane-11 ran in full) compared with lane-11, at the slow
corner in functional mode:

=========================== ================== ==================
Figure                      lane-11            lane-12
=========================== ================== ==================
Setup WNS                   -2.716 ns          -1.915 ns
Setup TNS, endpoints        -254.9 ns, 345     -104 ns, 165
Hold WNS, endpoints         -0.507 ns, 63      -0.237 ns, 21
Slew misses                 256                44
Capacitance misses          101                66
Antenna violations          0                  4 (worst ratio 449.6)
Gate-level bench            20 of 24           24 of 24
=========================== ================== ==================

Global-route parasitics still read the lane better than sign-off's
extraction: the worst setup path now runs from bank 3's registered read data
(``u_banks/rd_data[221]``) through the west channel to the readout band's
decoders, a net that the repair saw as shorter than it was routed. A second
round on sign-off's own extraction (read_spef) is the next step. The top of
run top-04 still uses the lane of lane-11.
