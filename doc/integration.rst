.. ============================================================================
.. integration.rst    Hand-off views and chip integration notes
.. ============================================================================

===============================================================================
Pantino-ROI integration notes
===============================================================================

1. Design
=========

Pantino-ROI is delivered as one hard block, ``roi_top``, whose GDS holds the
four ``roi_lane`` partitions and the 18 SRAMs. The chip places it as a macro,
feeds its supply at its taps, clocks it at ``clk`` and ``tck``, and reaches
its scan chains and memory BIST through its ports and TAP. The ports, registers
and TAP sequences are given in the Pantino-ROI interface description, and
sizes, floorplan, clocking, power and test in the Pantino-ROI specification.
The figures here name the run that measured them (``runs/``).

2. Hand-off views
=================

``make handoff`` writes the views into ``build/handoff`` from the final
databases of both levels, with ``SHA256SUMS`` and the commit they were built
from (``COMMIT``). The files are listed in the table below.

=============================== ==============================================
File                            Contents
=============================== ==============================================
``roi_top.gds``                 Layout with the lanes and SRAMs merged in
``roi_top.lef``                 Abstract with pins, antenna areas and
                                obstructions
``roi_top_slow.lib``,           Timing views of functional mode at the slow,
``roi_top_typ.lib``,            typical and fast corners
``roi_top_fast.lib``
``roi_top_MODE.sdc``            Constraints of each mode (func, shift,
                                capture, bist, tap), clocks propagated
``roi_top.v``                   Netlist without fill cells
``roi_top_supply.v``            The same netlist with supply connections
``roi_top.spef``                Extracted parasitics of the top's own wiring
``roi_top_scan.stil``           Scan chains at the block's ports (STIL)
``roi_top_tap.stil``            TAP sequences as patterns (STIL): TAP reset,
                                IDCODE check, BIST start, wait and status,
                                and scan entry
``roi_lane.*``                  The lane's GDS, abstract, timing views,
                                netlists, parasitics and scan chains, for
                                analysis through the partitions
=============================== ==============================================

Each timing view is written in a session that loads only its own corner,
because with several corners loaded the fast view takes the slow corner's
clock-to-output times. The constraints are written one mode a session.

3. Outline, pins and layers
===========================

The block is 6048.00 x 2419.20 um. Signal pins lie on Metal2 on the north and
south edges (741 pins) and on Metal3 on the west edge (the TAP and scan
ports, 78 pins). ``clk`` is on the south edge 39.84 um from the southwest
corner. The abstract obstructs every layer up to TopMetal2 over the whole
block, so chip wiring must not cross it.

Each signal pin carries antenna areas, taken from the cell pins on its net
inside the block: the gate area of the inputs it drives
(``ANTENNAGATEAREA``) and the diffusion area of the output that drives it
(``ANTENNADIFFAREA``). The block's own wire on such a net is not stated, and
no input pin has a diode on its net, so chip routing to an input must keep its
own antenna ratio with margin.

4. Supply
=========

``VDD`` and ``VSS`` each enter at six taps on TopMetal2, three on the north
edge and three on the south, as listed in the table below. A south tap is a
300 um finger from the die edge up to its rail's bus in the south band. A
north tap is the group of its rail's straps that end at the north edge
within the given span.

======= ======= ================================================
Rail    Edge    Tap spans in x (um)
======= ======= ================================================
VDD     south   703.0 to 1003.0, 2719.0 to 3019.0, 4735.0 to 5035.0
VDD     north   743.4 to 1294.6, 2785.5 to 3262.1, 4753.0 to 5304.2
VSS     south   1013.0 to 1313.0, 3029.0 to 3329.0, 5045.0 to 5345.0
VSS     north   781.2 to 1256.8, 2747.7 to 3299.9, 4790.8 to 5266.4
======= ======= ================================================

The block draws 395.2 mW in the full-rate workload and 383.3 mW in an
all-bank BIST run at the typical corner (top-24), which is about 330 mA at
1.2 V in each rail, or 55 mA a tap if a rail's six taps share it equally (an
estimate). The block's own static drop is 0.57% at the top and 0.09% in a
lane (top-24, lane-20), against the specification's share of 1.0% and 0.6%.
The chip's drop up to the taps comes on top.

5. Clocks
=========

``clk`` runs at 115 MHz (8.695 ns) and ``tck`` at up to 20 MHz (50 ns). The
two are asynchronous. The block's clock tree starts at the ``clk`` pin, so
the chip delivers ``clk`` without latency of its own to balance inside the
block. The arrivals measured from the pin are given in the table below.

=============================================== =========== ========== ==========
Figure                                          Slow        Typical    Fast
=============================================== =========== ========== ==========
Mean arrival at the top's registers (top-24)    4.016 ns    2.583 ns   1.792 ns
Largest insertion over both levels (flat)       4.456 ns    not run    2.060 ns
Skew over both levels (flat)                    0.422 ns    not run    0.310 ns
=============================================== =========== ========== ==========

The timing views count this latency into their arcs, so a chip-level analysis
with the views at ``clk`` needs no latency of its own for the block. Every
port register's arrival lies within 0.171 ns of the mean (top-24), and the
port budgets of the specification count from that mean.

6. Timing views and constraints
===============================

The views describe functional mode, with ``scan_en`` and SCAN_MODE held low.
Setup and hold arcs at the inputs and clock-to-output arcs at the outputs
include the clock tree, so input hold requirements are large at the slow
corner (3.19 ns at ``dl_valid``) and outputs change late (5.63 ns at
``ul_valid`` into the smallest load).

The constraints give each input a driving cell (``sg13g2_buf_4``,
``sg13g2_buf_2`` at the TAP inputs). ``write_timing_model`` would count that
cell's delay into every arc, so the views are written without it, and each
input instead gets the transition that the cell gave it at that corner (0.105
ns rising at ``clk`` at the slow corner). The func, bist and tap constraints
are identical. Shift mode clocks ``clk`` at 40 ns, and capture mode holds SCAN_MODE high with
``scan_en`` low.

The parasitics are the flow's extraction with the kit's nominal pattern rules
(OpenRCX), one file a level. Sign-off scales their capacitance by 1.12 at the
slow corner and by 0.88 at the fast one. For analysis through the partitions,
``roi_lane.spef`` is read once for each lane instance (``u_lane0`` to
``u_lane3``) with ``roi_lane.v``, as the flat timing check does
(``tests/cases/flat_timing.py``).

7. Test
=======

Scan has 36 chains, each between ``scan_in[i]`` and ``scan_out[i]`` with the
common enable ``scan_en`` and the shift clock ``clk``. The chains are listed
in the table below, and ``roi_top_scan.stil`` gives every chain's cells in
shift order.

=========== =================== ================= ==============================
Chains      Partition           Flops a chain     Lockup latches
=========== =================== ================= ==============================
0 to 31     lane L, chain i     896 or 897        10 a lane, one at each chain's
            (8L + i)                              end and at branch changes
32 to 35    top                 759               5
=========== =================== ================= ==============================

Scan mode is entered by the scan entry sequence of the interface description
(section 4.3), which loads SCAN_MODE. It opens every clock gate and lasts until
another instruction is loaded or the TAP is reset. Memory BIST runs through
the BIST start and BIST status sequences of the same section, with at least
5,200 ``clk`` cycles between them.

``roi_top_tap.stil`` holds these sequences as patterns on ``tck``, ``trst_n``,
``tms``, ``tdi`` and ``tdo`` at 20 MHz, with ``clk`` free at 115 MHz, ``rst_n``
high and ``scan_en`` low. The bist pattern waits 905 ``tck`` periods between
start and status, which is 5,200 ``clk`` cycles at these rates, and expects
done and pass with no failing macro. The netlist simulation of BIST
(``tests/cases/bist_tap.py``) applies the patterns of the same generator
(``flow/common/tap_sequences.py``) to the final netlists, once clean and once
with stuck-at faults in five macros and their failing-macro map expected.

8. Known limits
===============

- Sign-off does not judge antennas on the top's nets into the lanes, because
  the lane's abstract has no antenna areas. The strict antenna check of the
  merged GDS (``tests/cases/strict_antenna.py``) covers them and passes on
  top-24.
- Only functional mode has a timing view. Test modes are analysed with the
  netlists, parasitics and their constraints.
- The views and the parasitics rest on the kit's nominal extraction rules,
  with sign-off's capacitance scaling as the only corner spread.
