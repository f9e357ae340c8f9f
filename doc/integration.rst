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
The figures here name the run that measured them (``runs/``). The signed-off
top is top-29, which differs from top-28 only in the TopMetal2 of its south
supply taps (section 4). Its sign-off, flat timing, clock insertion, hand-off
check, level checks and worst paths printed top-28's figures but for the VSS
drop of section 4 and differences below 0.001 ns and 0.001 mW; figures
named top-28 here are therefore also top-29's.

2. Hand-off views
=================

``make handoff`` writes the views into ``build/handoff`` from the final
databases of both levels. ``SHA256SUMS`` holds the SHA-256 digest of every
other file in the folder, ``COMMIT`` included. The digests change with every
build, so they are read from that file and checked with
``sha256sum -c SHA256SUMS`` in the folder. The files are listed in the table
below.

=============================== ==============================================
File                            Contents
=============================== ==============================================
``COMMIT``                      Commit the views were built from
``roi_top.gds``                 Layout with the lanes and SRAMs merged in
``roi_top.lef``                 Abstract with pins, antenna areas and
                                obstructions
``roi_top_CORNER.lib``          Timing views of functional mode, CORNER slow,
                                typ or fast, for max (setup) analysis
``roi_top_shift_CORNER.lib``    Timing views of scan shift, CORNER slow or fast
``roi_top_capture_CORNER.lib``  Timing views of scan capture, CORNER slow or
                                fast
``roi_top_*_early.lib``         The early view of each of the above, for min
                                (hold) analysis
``roi_top_MODE.sdc``            Constraints of each mode (func, shift,
                                capture, bist, tap), clocks propagated
``roi_top.v``                   Netlist without fill cells
``roi_top_supply.v``            The same netlist with supply connections
``roi_top.spef``                Extracted parasitics of the top's own wiring
``roi_top_scan.stil``           Scan chains at the block's ports (STIL)
``roi_top_tap.stil``            TAP sequences as patterns (STIL): TAP reset,
                                IDCODE check, BIST start, wait and status,
                                and scan entry
``roi_lane.gds``, ``.lef``      The lane's layout and abstract
``roi_lane_CORNER.lib``         The lane's functional timing views, which the
                                top was built and signed off with
``roi_lane.v``, ``.spef``       The lane's netlists, parasitics and scan
``roi_lane_supply.v``           chains, for analysis through the partitions
``roi_lane_scan.stil``
=============================== ==============================================

3. Outline, pins and layers
===========================

The block is 6048.00 x 2419.20 um. The abstract obstructs every layer up to
TopMetal2 over the whole block, so chip wiring must not cross it. The signal
pins of the abstract (top-28) are grouped as in the table below, with
spans measured between pin centres from the southwest corner (x on the north
and south edges, y on the west edge).

======= ======= ===================================== ====== ====================
Edge    Layer   Pins                                  Count  Span (um)
======= ======= ===================================== ====== ====================
north   Metal2  ``link0`` to ``link3`` (lane 0)       164    27.84 to 1480.80
north   Metal2  ``link4`` to ``link7`` (lane 1)       164    1540.80 to 2993.76
north   Metal2  ``link8`` to ``link11`` (lane 2)      164    3053.76 to 4506.72
north   Metal2  ``link12`` to ``link15`` (lane 3)     164    4566.72 to 6019.68
south   Metal2  ``clk``                               1      39.84
south   Metal2  ``rst_n``                             1      60.00
south   Metal2  ``dl_valid``, ``dl_data``             17     1484.64 to 1523.04
south   Metal2  ``ul_valid``, ``ul_ready``,           66     3739.20 to 3895.20
                ``ul_data``
west    Metal3  ``tck``, ``tms``, ``tdi``, ``tdo``,   6      17.22 to 28.98
                ``trst_n``, ``scan_en``
west    Metal3  ``scan_in[0]`` to ``scan_in[35]``     36     31.50 to 115.50
west    Metal3  ``scan_out[0]`` to ``scan_out[35]``   36     118.02 to 202.02
======= ======= ===================================== ====== ====================

Each link occupies 41 pins in a row from west to east, ``linkN_valid`` and
then ``linkN_data[0]`` to ``linkN_data[39]``. Within the TAP group the order
from the south is ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n`` and
``scan_en``.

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
finger over 300 um of the edge, from the die edge up to its rail's bus in the
south band, 335.56 um in: ten strips 25.5 um wide and 5 um apart, since
TopMetal2 wider than 30 um needs slits. A north tap is the group of its
rail's straps that end at the north edge within the given span.

======= ======= ================================================
Rail    Edge    Tap spans in x (um)
======= ======= ================================================
VDD     south   703.0 to 1003.0, 2719.0 to 3019.0, 4735.0 to 5035.0
VDD     north   743.4 to 1294.6, 2785.5 to 3262.1, 4753.0 to 5304.2
VSS     south   1013.0 to 1313.0, 3029.0 to 3329.0, 5045.0 to 5345.0
VSS     north   781.2 to 1256.8, 2747.7 to 3299.9, 4790.8 to 5266.4
======= ======= ================================================

The block draws 394.8 mW in the full-rate workload at the typical corner
(top-29) and drew 382.9 mW in an all-bank BIST run (top-24), which is about
330 mA at 1.2 V in each rail, or 55 mA a tap if a rail's six taps share it
equally (an estimate). The block's own static drop is 0.57% on VDD and 0.55%
on VSS at the top, and 0.09% on each rail in a lane (top-29, lane-22),
against the specification's shares of 1.0% and 0.6%. Added over both levels
at 1.25 times the workload it is 0.829% on VDD and 0.792% on VSS
(specification, section 10.1). The chip's drop up to the taps comes on top.

5. Clocks
=========

``clk`` runs at 115 MHz (8.695 ns), and at 25 MHz (40 ns) in scan shift.
``tck`` runs at up to 20 MHz (50 ns). The two are asynchronous. The block's
clock tree starts at the ``clk`` pin, so the chip delivers ``clk`` without
latency of its own to balance inside the block. The arrivals measured from
the pin are given in the table below. They are the same in every mode.

=============================================== =========== ========== ==========
Figure                                          Slow        Typical    Fast
=============================================== =========== ========== ==========
Mean arrival in sign-off's port skew (top-28)   4.038 ns    2.608 ns   1.813 ns
Largest insertion over both levels (flat)       4.489 ns    not run    2.089 ns
Skew over both levels (flat)                    0.414 ns    not run    0.325 ns
Clock tree paths in the views, min to max       3.800 to    2.423 to   1.645 to
(top-28)                                        4.268 ns    2.883 ns   2.069 ns
=============================================== =========== ========== ==========

The flat figures are those of ``tests/cases/clock_insertion.py`` on top-28
with lane-22, with 5% derates, the same in every mode. Its sessions cover
the slow and fast corners only. The views'
clock tree paths span every sink of both levels (the lanes' through their
own views), rise and fall, without derates.

The timing views count this latency into their arcs, so a chip-level analysis
with the views at ``clk`` needs no latency of its own for the block. Every
port register's arrival lies within 0.103 ns of the mean in the functional
modes and within 0.177 ns in shift, where the scan flops at the ports count
too (sign-off of top-28), and the port budgets of the specification count
from that mean. Sign-off's earliest and latest register arrivals at the top
run from 3.861 to 4.260 ns at the slow corner, 2.456 to 2.759 ns at the
typical and 1.664 to 1.900 ns at the fast one (top-28, as ``make
handoff-check`` reads them).

6. Timing views and constraints
===============================

Each view holds the arcs of one mode at one corner, written by
``write_timing_model`` in an sta session that loads only that corner, from
the final netlist and the top's extraction with the lanes as their views.
With several corners loaded, the fast view takes the slow corner's
clock-to-output times. The functional views hold ``scan_en`` and SCAN_MODE
low. The shift views hold SCAN_MODE high and time ``scan_en`` as data, so
they add setup and hold arcs at ``scan_en`` and every ``scan_in`` port. The
capture views hold SCAN_MODE high and ``scan_en`` low.
SCAN_MODE only forces the clock gates on, so their arcs equal the functional
ones. A test-mode view is a library of its own (``roi_top_shift_slow`` and
so on) with the cell ``roi_top``, so a chip session can load it beside the
functional view. The views carry no clock period, so the chip's shift
constraints set the 40 ns ``clk``.

Setup and hold arcs at the inputs and clock-to-output arcs at the outputs
include the clock tree, so input hold requirements are large at the slow
corner and outputs change late. The arcs at the scan ports are listed in the
table below, as read back from the views with propagated clocks
(top-28). Setup and hold are the worst over the 36 ``scan_in`` ports,
and the clock-to-output times run from the falling ``clk`` edge into the
10 fF load of the constraints.

=========== ======= ============== ============= ==================== ====================
View        Corner  scan_in setup  scan_in hold  scan_out latest      scan_out earliest
=========== ======= ============== ============= ==================== ====================
shift       slow    -0.905 ns      3.084 ns      7.551 ns             4.626 ns
shift       fast    -0.415 ns      1.520 ns      3.308 ns             2.079 ns
capture     slow    no arc         no arc        7.551 ns             4.626 ns
capture     fast    no arc         no arc        3.308 ns             2.079 ns
=========== ======= ============== ============= ==================== ====================

The clock tree paths of ``clk`` in each view are the latency over every sink
of both levels, without derates, as ``write_timing_model`` writes them for
``tck``. ``write_timing_model`` itself gave ``clk`` a largest path of the
lanes' clock pins alone (2.351 ns at the slow corner of handoff-02), below
its smallest (3.760 ns there), so the flow replaces both with the figures of
``report_clock_latency -include_internal_latency`` in the same session. A
chip analysis with ideal clocks takes these paths off the block's arcs, as
for any macro.

The constraints give each input a driving cell (``sg13g2_buf_4``,
``sg13g2_buf_2`` at the TAP inputs). ``write_timing_model`` would count that
cell's delay into every arc, so the views are written without it, and each
input instead gets the transition that the cell gave it at that corner. The
func, bist and tap constraints are identical. Shift mode clocks ``clk`` at
40 ns and times ``scan_en`` as data, and capture mode holds SCAN_MODE high
with ``scan_en`` low. Each
external delay of the constraints names a register at the mean ``clk``
arrival as its ``-reference_pin``, so the budgets count from that arrival at
every corner, as in sign-off.

The parasitics are the flow's extraction with the kit's nominal pattern rules
(OpenRCX), one file a level. Sign-off scales their capacitance by 1.12 at the
slow corner and by 0.88 at the fast one, and each view is written from a copy
of ``roi_top.spef`` with the same scaling in its capacitance unit. For
analysis through the partitions, ``roi_lane.spef`` is read once for each lane
instance (``u_lane0`` to ``u_lane3``) with ``roi_lane.v``, as the flat timing
check does (``tests/cases/flat_timing.py``).

``write_timing_model`` leaves the on-chip-variation derates out, so every
view is nominal. A chip analysis that derates the block's clock-to-output
arcs by the same 5%, with each view and its early view loaded, reproduces
sign-off's output slack within 25 ps at every output (``ul_data``,
``ul_valid``, ``tdo`` and ``scan_out`` relative to each other), in every
view (top-28 with lane-22, ``make handoff-check`` in
``runs/make-signoff-07.rst``). Setup and hold
arcs at the inputs hold the block's clock tree and input paths without their
derates, so at every input the views show more setup and more hold slack
than sign-off, up to 0.287 ns at the slow corner, 0.153 ns at the typical and
0.132 ns at the fast one (top-28). Chip timing through the views must
keep that margin at the block's inputs.

Each view comes with an early view of the same mode and corner, which
differs only in its clock-to-output arcs. ``write_timing_model`` keeps one
arc per output and clock edge, and leaves out paths that go on through an
open latch: the lockup latch ahead of each chain-end latch lends it time, so
``scan_out`` can change later than the chain-end latch's own edge says. And
``ul_valid`` is also driven through the reset register, so its earliest
change comes well before its latest. The flow therefore measures each
output's latest and earliest arrival on the netlist in the same session,
behind the constraints' driving cells and loads and from the clock's arrival
at its port, and moves the tables: a view's arc is raised to the latest
path where that is later, and an early view's arc is lowered to the earliest
path where that is earlier, each by the difference at the constraints' load
(``flow/common/handoff_timing.tcl``). The early view is a library of its own
name (``roi_top_early``, ``roi_top_shift_slow_early`` and so on) with the
cell ``roi_top``. A chip session loads the view for max analysis and the
early view for min analysis (``read_liberty -max`` and ``-min`` in OpenSTA,
``set_min_library`` in other tools). Loaded alone, a view is no kinder than
sign-off for setup, but it is for hold wherever its early view lies lower:
at ``ul_valid``, whose early arcs in top-28's functional views lie 0.28 ns
(rise) and 0.48 ns (fall) below the view's own at the slow corner, and 0.15
and 0.22 ns at the fast one, at the constraints' load.

``make handoff`` reads every view back in an sta session of its own with only
that view and its early view loaded (``flow/common/handoff_views.py``). It fails unless the
library's voltage and temperature are those of its corner, the clock tree
paths are ordered, the shift views and only they time every ``scan_in``, every
``scan_out`` has its arcs, and every arc is longer at a slower corner.
``make handoff-check`` also compares the views with the top's sign-off reports
of the same databases (``runs/handoff-02.rst`` for its method,
``runs/make-signoff-07.rst`` for its result on top-28).

7. Port budgets by mode
=======================

The budgets of the constraints are listed in the table below. An input's
figures are its earliest and latest arrival, and an output's its hold and
setup requirement, each counted from the mean ``clk`` arrival at the
registers (``tck`` for the TAP ports). The same budgets hold in the func,
capture, bist and tap modes, which clock ``clk`` at 8.695 ns.

============================ ======= ================== ================== ==================
Ports                        Clock   func, capture,     shift (40 ns)      Note
                                     bist, tap
============================ ======= ================== ================== ==================
``link*``                    clk     in 0.1 to 3.1 ns   in 0.1 to 3.1 ns
``dl_valid``, ``dl_data``    clk     in 0.2 to 4.3 ns   in 0.2 to 4.3 ns
``ul_ready``                 clk     in 0.2 to 4.3 ns   in 0.2 to 4.3 ns
``ul_valid``, ``ul_data``    clk     out 0.0 to 4.3 ns  out 0.0 to 4.3 ns
``tdi``, ``tms``             tck     in 0 to 20 ns      in 0 to 20 ns      40% of 50 ns
``tdo``                      tck     out 0 to 20 ns     out 0 to 20 ns     40% of 50 ns
``scan_in``                  clk     not timed          in 0 to 16 ns      40% of the period
``scan_out``                 clk     out 0 to 3.478 ns  out 0 to 16 ns     40% of the period,
                             fall                                          falling edge
``scan_en``                  clk     held low           in 0 to 16 ns      40% of the period
``rst_n``                    clk     8.695 ns at most   40 ns at most      no hold check
``trst_n``                   tck     8.695 ns at most   40 ns at most      no hold check
============================ ======= ================== ================== ==================

Shift mode times ``scan_en`` as data, from the port to the scan enable of
every scan flop in the top and the lanes. The tester changes it at most
16 ns after a ``clk`` edge, and the next edge, of shift or capture, comes at
least one shift period (40 ns) after the edge before the change. Sign-off of
top-28 and lane-22 meets this. From ``scan_en`` the worst hold slack is
+0.166 ns at the top and +0.500 ns in the lane at the fast corner, and the
worst setup slack is +18.539 ns at the top (``u_lane3/scan_en``) and
+15.797 ns in the lane at the slow corner (``make worst-paths``).

8. Test
=======

8.1 Scan chains
---------------

Scan has 36 chains with the common enable ``scan_en`` and the shift clock
``clk``. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, none inverts,
and each ends in a lockup latch that opens on the falling edge of ``clk``.
A lockup latch also stands wherever a chain passes from one clock branch to
another (specification section 11). The chains are listed in the table below
(lane-22 and top-28), 31,736 flops in all, and ``roi_top_scan.stil`` gives
every chain's cells in shift order.

=================== =================== =========== ======= ==============
Chain               Partition           Lanes       Flops   Lockup latches
=================== =================== =========== ======= ==============
8L                  lane L, chain 0     L = 0 to 3  896     3
8L+1 to 8L+3        lane L, chain 1-3   L = 0 to 3  897     2
8L+4                lane L, chain 4     L = 0 to 3  897     3
8L+5, 8L+6          lane L, chain 5-6   L = 0 to 3  897     2
8L+7                lane L, chain 7     L = 0 to 3  897     3
32                  top                 --          759     4
33, 34              top                 --          759     3
35                  top                 --          759     2
=================== =================== =========== ======= ==============

Scan mode is entered by the scan entry sequence of the interface description
(section 4.3), which loads SCAN_MODE. It opens every clock gate and lasts until
another instruction is loaded or the TAP is reset. Memory BIST runs through
the BIST start and BIST status sequences of the same section, with at least
5,200 ``clk`` cycles between them.

8.2 TAP instructions
--------------------

The instruction register is 4 bits wide, shifted bit 0 first, and captures
0101. The instructions are listed in the table below. Every other code
selects BYPASS, and Test-Logic-Reset selects IDCODE.

=============== ====== ============================ ===========================
Instruction     Code   Data register                While selected
=============== ====== ============================ ===========================
IDCODE          0001   32 bits, 0x152A1001          no effect
SCAN_MODE       0100   1 bit, captures 0            test mode on
BIST_RUN        1000   1 bit, captures 0            BIST runs, function held
BIST_STATUS     1001   20 bits, the BIST result     no effect
BYPASS          1111   1 bit, captures 0            no effect
=============== ====== ============================ ===========================

8.3 BIST result
---------------

The BIST_STATUS register holds the bits listed in the table below, bit 0
shifted out first. It reads all zeros until the run's done flag has passed the
TAP's synchronizer. A clean run reads 0xC0000.

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
19      done        the last run finished
18      pass        no macro failed in it
17      fail[17]    frame buffer, high 32 bits
16      fail[16]    frame buffer, low 32 bits
15:0    fail[15:0]  bank b of lane L at bit 4L+b
======= =========== ===========================================================

``roi_top_tap.stil`` holds the TAP sequences as patterns on ``tck``,
``trst_n``, ``tms``, ``tdi`` and ``tdo`` at 20 MHz, with ``clk`` free at
115 MHz, ``rst_n`` high and ``scan_en`` low. The scan_entry pattern is
annotated ``clk stopped low``, because SCAN_MODE is loaded with ``clk``
stopped, and the netlist simulation stops it there. The bist pattern waits 905
``tck`` periods between start and status, which is 5,200 ``clk`` cycles at
these rates, and expects done and pass with no failing macro. The netlist
simulation of BIST (``tests/cases/bist_tap.py``) applies the patterns of the
same generator (``flow/common/tap_sequences.py``) to the final netlists, once
clean and once with stuck-at faults in five macros and their failing-macro map
expected.

8.4 TDO at the chip pad
-----------------------

``tdo`` comes from a register on the falling edge of ``tck``
(``rtl/top_tap.sv``). In Shift-IR and Shift-DR it carries bit 0 of the
selected shift register, and in every other state and after ``trst_n`` it is
driven low. It changes only on the falling edge, and the tester or the next
device samples it on the following rising edge. The block has no output
enable for it, while IEEE 1149.1 wants TDO at high impedance outside the two
shift states.

The chip must therefore make the enable of its TDO pad driver itself, or the
block needs an enable port, which changes its RTL. The chip's TAP multiplexer
or pad logic can
decode the TAP state with its own copy of the 16-state TAP controller on
``tck``, ``tms`` and ``trst_n``, and enable the pad driver from a register
that, on the falling edge of ``tck``, is set while the controller is in
Shift-IR or Shift-DR and cleared in every other state, and is cleared by
``trst_n``. The enable then changes on the same edge as ``tdo``. A chip that
chains this TAP behind others selects its ``tdo`` only in those states. The
clock-to-output of ``tdo`` from the falling edge is 1.15 ns at the slow
corner, 0.71 ns at the typical and 0.48 ns at the fast one (top-28 views,
20 fF).

8.5 SRAMs in test modes
-----------------------

The block's SRAM pins are not held in scan mode. In shift and capture every
macro input follows the scan flops that drive it, and the macros' outputs
reach only read data registers. A pattern generator must treat each macro as
a black box with the properties below.

============================ ==================================================================
Item                         Requirement or property
============================ ==================================================================
Macro outputs in capture     Unknown. Mask the captured values of the read data registers,
                             which are the only loads of ``A_DOUT`` and ``B_DOUT``.
Read data registers          ``u_laneL/u_banks/rd_data``, 256 scan flops a lane (1,024 in
                             all), and ``u_frame_buf/read_data``, 64 scan flops, on the
                             chains listed in ``roi_top_scan.stil``
Macro inputs in shift        Enables, writes, addresses, data and ``BIST_EN`` change with
                             the shifted bits, so the macros are written during shift
Macro inputs in capture      The loaded state selects a write, a read or a BIST access
SRAM contents                Undefined after any shift or capture
BIST result                  Held in scan flops (``u_bist/status_done``, ``status_pass``,
                             ``status_fail``), so any scan test overwrites it. Read
                             BIST_STATUS before a scan test, or run BIST again after it.
After a scan test            Remove SCAN_MODE with ``clk`` stopped, then apply ``rst_n``
                             before functional operation or BIST, as after power-up
============================ ==================================================================

The design does not depend on SRAM contents after a reset, since sign-off's
gate-level runs start from random memory contents and pass. BIST needs no
preparation of the contents either, because March C- writes every word before
it reads it. A BIST run or functional operation that follows a scan test
without ``rst_n`` was not simulated.

Logic that drives only the functional SRAM inputs is observed neither by scan
with the macros as black boxes nor by BIST, which uses the BIST port. In the
final netlists this is 44 cells a lane (the 36 mux2 of the bank addresses, the
4 or2 of ``A_MEN`` and the 4 nor2b of ``A_REN``) and the 7 mux4 of the frame
buffer's ``B_ADDR`` at the top, with the buffers on those nets. A faulty cell
among them fails neither the scan patterns nor BIST. Covering them needs a
pattern generator that models the macros' writes and reads, or a functional
test.

In shift the banks are accessed on about 40% of the edges at 25 MHz, while
all-bank BIST accesses every macro on every 115 MHz cycle. The SRAM switching
in shift is therefore under a tenth of that in BIST. This is an estimate from
access counts, not a power analysis.

The figures come from the scan shift simulations of the lane and of the top
(``tests/cases/scan_shift.py``, seed 1) on the final netlists of lane-22 and
top-28, with one capture edge between load and unload. In the top run the
banks were accessed on 387 to 498 of the 1,057 unload edges, 5 of the 18
macros were accessed at the capture edge, and 896 of the 1,088 read data
flops captured an unknown value, against none of the other 30,648 scan flops.
The simulation models the SRAM contents as unknown until written, so a read
data flop holds a known value only where the macro's last read in shift found
a word written in shift.

9. Known limits
===============

- Sign-off does not judge antennas on the top's nets into the lanes, because
  the lane's abstract has no antenna areas. The strict antenna check of the
  merged GDS (``tests/cases/strict_antenna.py``) covers them, and the SRAMs'
  inputs as well, whose abstract gives each pin the gate area of all its
  gates. On top-28 with lane-22 it finds no gate over the limit.
- There are no views of the bist and tap modes. Their constraints equal the
  functional ones, and so do their arcs. The test-mode views have no typical
  corner.
- The views are nominal, and their setup and hold arcs at the inputs leave
  out the block's own derates (section 6). Hold at the outputs needs the
  early views; a view loaded alone overstates the hold slack of
  ``ul_valid`` by up to 0.48 ns at the slow corner (top-28).
- The views and the parasitics rest on the kit's nominal extraction rules,
  with sign-off's capacitance scaling as the only corner spread.
