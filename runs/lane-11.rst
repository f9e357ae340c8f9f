.. ============================================================================
.. lane-11.rst    Lane routed to GDS and signed off, before the ECO
.. ============================================================================

lane-11: the lane routed and through sign-off
=============================================

The lane of lane-10 was routed in detail and finished to GDS. The RTL is that
of commit fd8ca6b. Detailed routing ended with no violation after three rounds
of antenna repair, and the final check found no antenna violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Detailed routing with its antenna rounds took 54 minutes at 8 threads. The
350 edge diodes beside the lane's input pins were placed before global
routing, and global routing's antenna repair added 229 more.

A full ``signoff run`` of ``signoff/roi_lane.toml`` on this layout passed
placement, antenna, equivalence, coverage, crossings, grid, macros, routing,
power, LVS, IR drop, exceptions, SDC and constraint coverage, and failed the
following::

    FAIL  structure   10 lockup latches and the 5 reserved output bits were not yet listed under [[allow]]
    FAIL  electrical  slew/func/slow: 256 pins over, worst A_BIST_EN of bank 0 at 3.345 ns (at most 1)
                      capacitance/func/slow: 101 pins over, worst u_sorter/apply_upper[6] Q at 591.6 fF (at most 300)
    FAIL  slack       setup/func/slow: -2.7156 ns, 345 of 14,972 endpoints, u_sorter/apply_equal[21] to entry_upper[0][201]
                      hold/func/slow: -0.507 ns, 63 endpoints, u_binner/wr_addr[8] to bank 0 A_ADDR[8]
    FAIL  clocks      slew/func/typ: 376 ps at u_banks/rd_data[225] CLK (at most 150), 1 of 7,186 pins
    FAIL  gatesim     the bist_fault and ecc runs on both netlists: the SRAM models did not find their
                      instance paths, which read u_u_banks in the netlist for u_banks

The worst setup path ends in two sorter nets that routing made long (328.8
and 365.5 fF, each with one or two loads); the second alone costs 4.3 ns.
Placement-based estimates had shown +0.082 ns after the tree. The ECO stage
(``flow/common/eco.tcl``, ``make lane-eco``) repairs slew, capacitance, setup
and hold on global-route parasitics and routes the touched nets again.

The SRAM simulation models now drop a repeated ``u_`` from their instance
path before matching it, so that the fault tables find their macros in the
netlists too.
