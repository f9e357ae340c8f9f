.. ============================================================================
.. interface.rst    Ports, registers and timing at the block boundary
.. ============================================================================

===============================================================================
Pantino-ROI interface
===============================================================================

1. Design
=========

Pantino-ROI takes hit words from 16 links and packets from a 16-bit downlink,
and returns one frame per slice on a 64-bit uplink. A TAP on ``tck`` starts
memory BIST, reads its result and enters scan mode. Every functional ``clk``
input is sampled by a register at the block's edge and every functional
output comes from a register, so no path runs from an input to an output
within one cycle. The
TAP reaches the ``clk`` domain only through the synchronized BIST start, the
BIST status and the static SCAN_MODE level.

Cycles are ``clk`` periods. A value is on the pins in cycle t when the rising
edge that ends cycle t samples it. D is the decode cycle of a downlink packet,
the cycle after its check word is on the pins (specification section 2.4).
Field meanings, sizes and their derivations are those of the Pantino-ROI
specification, cited here by section. The cycle counts were read from the RTL
and measured in RTL simulation (Verilator) of the testbench runs.

2. Top-level ports
==================

2.1 Clock and reset
-------------------

The clock and reset ports are listed in the table below.

============= ==== ===== ======= ==============================================
Port          Dir  Width Clock   Function
============= ==== ===== ======= ==============================================
``clk``       in   1     (clock) 115 MHz core clock, 25 MHz in scan shift
``rst_n``     in   1     async   functional reset, active low
============= ==== ===== ======= ==============================================

``rst_n`` passes a two-flop synchronizer and one register (specification
section 5.1). The TAP is not reset by it. With F the cycle in which ``rst_n``
is first sampled low and F' the cycle in which it is first sampled high again,
the block responds as given in the table below. Because ``rst_n`` is
asynchronous, F and F' are uncertain by one cycle. A low pulse of two ``clk``
periods or more is always taken.

=========== ===================================================================
Cycle       State
=========== ===================================================================
F+3         The top is in reset and ignores downlink words. ``ul_valid`` is
            low.
F+5         The lanes are in reset and ignore link words.
F'+3        The top leaves reset with the time base at 0 and takes downlink
            words from this cycle. It takes lane transfers from F'+5.
F'+5        The lanes leave reset and take link words from this cycle.
=========== ===================================================================

Memory BIST holds the same functional reset with the same cycle counts
(section 4.4). After power-up ``trst_n`` must be pulsed low, or TMS held high
for five rising ``tck`` edges, before functional use, because a TAP left with
BIST_RUN selected holds the ``clk`` domain in reset.

2.2 Links
---------

The link ports are listed in the table below, with N from 0 to 15.

=================== ==== ===== ======= ========================================
Port                Dir  Width Clock   Function
=================== ==== ===== ======= ========================================
``link<N>_valid``   in   1     clk     word valid
``link<N>_data``    in   40    clk     hit word (specification section 2.1)
=================== ==== ===== ======= ========================================

Link N feeds lane N/4 (rounded down) as its link N mod 4. A link has no flow
control. A word is taken at each rising edge at which its valid is high, its
CONFIG link enable bit is set and its lane is out of reset. The word is
registered at the lane's pins and needs to be on the pins for that cycle only.
A word
on the pins in cycle t is written into its link's 8-word FIFO in t+1 and is
classified in t+3 at the earliest. A word that finds its FIFO holding 8 words
is dropped and counted (specification section 4.1). The port budgets of every
interface are given in specification section 9.

2.3 Downlink
------------

The downlink ports are listed in the table below.

============= ==== ===== ======= ==============================================
Port          Dir  Width Clock   Function
============= ==== ===== ======= ==============================================
``dl_valid``  in   1     clk     word valid
``dl_data``   in   16    clk     packet word (specification section 2.4)
============= ==== ===== ======= ==============================================

A word is taken at each rising edge at which ``dl_valid`` is high and the top
is out of reset. Cycles with ``dl_valid`` low may fall anywhere, inside a
packet too, and a header may follow a check word in the next cycle. A packet
whose check word is on the pins in cycle P has its decode cycle D = P+1. The
shortest packets (COMMIT and CONFIG) take four words, TIME_SET six and WINDOW
eight, so decode cycles are at least four cycles apart. A word outside a packet
that is not a valid header is dropped in the cycle after it is on the pins,
which counts as its decode cycle. A dropped or rejected packet sets
``downlink_error`` from D+2 (section 5). The downlink has no flow control.

2.4 Uplink
----------

The uplink ports are listed in the table below.

============= ==== ===== ======= ==============================================
Port          Dir  Width Clock   Function
============= ==== ===== ======= ==============================================
``ul_valid``  out  1     clk     word valid, low in reset after its first cycle
``ul_data``   out  64    clk     frame word, not reset
``ul_ready``  in   1     clk     the receiver takes the word
============= ==== ===== ======= ==============================================

``ul_valid`` and ``ul_data`` come straight from registers. A word is
transferred at each rising edge at which ``ul_valid`` and ``ul_ready`` are
both high. While ``ul_valid`` is high and ``ul_ready`` low, ``ul_valid`` stays
high and ``ul_data`` holds. ``ul_valid`` never waits for ``ul_ready``, and
``ul_ready`` may stay low for any time (section 7). ``ul_data`` has a meaning
only while ``ul_valid`` is high. ``ul_valid`` may be low between any two words
of a frame. The uplink carries up to one word per cycle. The frame is given in
section 5.

2.5 TAP
-------

The TAP ports are listed in the table below.

============= ==== ===== ======== =============================================
Port          Dir  Width Clock    Function
============= ==== ===== ======== =============================================
``tck``       in   1     (clock)  20 MHz test clock, asynchronous to ``clk``
``tms``       in   1     tck rise mode select
``tdi``       in   1     tck rise data in
``tdo``       out  1     tck fall data out, low from the assertion of ``trst_n``
``trst_n``    in   1     async    TAP reset, active low
============= ==== ===== ======== =============================================

TMS and TDI are sampled on the rising edge of ``tck`` and TDO changes on the
falling edge. TDO carries bit 0 of the shift register in Shift-IR and
Shift-DR and is driven low in every other state, since the block has no output
enable for it. ``trst_n`` puts the TAP in Test-Logic-Reset with IDCODE
selected and resets nothing else.

2.6 Scan
--------

The scan ports are listed in the table below.

============= ==== ===== ======= ==============================================
Port          Dir  Width Clock   Function
============= ==== ===== ======= ==============================================
``scan_en``   in   1     clk     shift when high, capture when low, changed 0 to 16 ns after a ``clk`` edge
``scan_in``   in   36    clk     chain inputs
``scan_out``  out  36    clk     chain outputs
============= ==== ===== ======= ==============================================

Chain 8L+i is chain i of lane L, and chains 32 to 35 are the top's
(specification section 11). Shift and capture need SCAN_MODE as the TAP
instruction (section 4.3), and ``scan_en`` must be low outside scan shift.
The next ``clk`` edge, of shift or capture, must come at least 40 ns after
the edge before a change of ``scan_en``.
The chains are stitched at scan insertion. In the RTL ``scan_out`` is tied
low.

3. Downlink registers
=====================

3.1 Fields and reset values
---------------------------

The four downlink commands act as write-only registers. Their fields, taken
from the payload P and the header argument (specification section 2.4), and
their values after reset are listed in the table below. Bits not listed are
ignored, and nothing can be read back.

.. list-table::
   :header-rows: 1
   :widths: 11 6 7 52 24

   * - Command
     - Code
     - Words
     - Fields
     - Reset value
   * - WINDOW
     - 0x1
     - 6
     - argument[5:4] lane, argument[3:0] window (below 8). P[82] enable,
       P[81:75] row_low, P[74:68] row_high, P[67:61] column_low, P[60:54]
       column_high, P[53:27] time_start, P[26:0] time_length.
     - every window disabled in the pending and active tables
   * - COMMIT
     - 0x2
     - 2
     - P[19:0] first slice C
     - no commit pending
   * - TIME_SET
     - 0x3
     - 4
     - P[56:30] tick, P[25:6] slice, P[5:0] offset (below 56)
     - tick, slice and offset 0
   * - CONFIG
     - 0x4
     - 2
     - P[15:0] link enable, link N at bit N. P[16] ROI bypass.
     - link enable 0xFFFF, ROI bypass 0

The tables, the configuration and the time base return to these values on
``rst_n`` and during memory BIST, so the host writes them again after either.

3.2 Timing
----------

Each command reaches the lanes through a register at each side of the
partition boundary. The cycle at which each action takes effect, counted from
the decode cycle D, is given in the table below.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Command
     - Cycle
     - Action
   * - WINDOW
     - D+2
     - Write pulse at the lane ports (section 6).
   * -
     - D+3
     - The addressed lane writes the window into its pending table at the end
       of this cycle. The window is matched only after a commit copies it.
   * - COMMIT
     - D+2
     - The top marks the commit pending and rejects WINDOW and COMMIT packets
       (section 3.3).
   * -
     - D+3
     - Every lane registers C. A copy is possible from D+4.
   * -
     - Q
     - A lane copies its pending table to its active table in the cycle Q, at
       or after D+4, in which its readout starts the first slice r with
       (r - C) mod 2^20 < 2^19, before any word of r is read. The lane's
       ``tbl_applied`` pulses in Q+1.
   * - TIME_SET
     - D+1
     - The top starts no new frame and ignores lane transfers.
   * -
     - D+2
     - ``out_ready`` is low at every lane.
   * -
     - D+3
     - The top's time base shows the new tick, slice and offset, with the
       accumulator cleared.
   * -
     - D+4
     - ``tb_set`` and the new values are at the lane ports.
   * -
     - D+5
     - The lanes flush (specification section 4.9) and copy their pending
       tables to their active tables. Link words on the pins from D+5 are
       kept, and earlier words still in a lane are discarded without a count.
   * -
     - X
     - The top discards every hit and slice end it holds, sets the frame
       counter to the new slice and marks the next header with ``restart``.
       X is D+9, or later when the frame being sent has not yet issued its
       trailer. Lane transfers are taken again from X+1, and ``out_ready`` is
       high at the lane ports from X+2.
   * - CONFIG
     - D+3
     - The new values reach the lane ports in D+2. Link words on the pins from
       D+3 are filtered with the new link enable, and words matched from D+3
       use the new ROI bypass.

3.3 Commit rules
----------------

From D+2 of an accepted COMMIT until every lane has copied its table, WINDOW
and COMMIT packets are rejected without effect, and each sets
``downlink_error``. A packet is rejected when its decode cycle is at or before
the cycle in which the last lane's ``tbl_applied`` pulse is at the lane ports,
and it is accepted from the next cycle. A TIME_SET ends a pending commit,
because every lane copies at D+5 of the TIME_SET and pulses ``tbl_applied`` at
D+6, so packets are accepted again from D+7.

Every lane copies at slice C when, in the COMMIT's decode cycle, the top's
time base has not yet reached slice C+11 at offset 8, the point at which
slice C ages (slices compared modulo 2^20). Otherwise a lane that has already
started slice C copies at its next slice start, so lanes can copy at
different slices (section 7). A commit waits for slice C for up to 2^19
slices (about 0.23 s), and it blocks every WINDOW and COMMIT until it is
copied or a TIME_SET or reset ends it.

4. TAP registers
================

4.1 Instruction register
------------------------

The instruction register is 4 bits wide and captures 0101 in Capture-IR,
shifted out bit 0 first. Test-Logic-Reset, entered by ``trst_n`` or by five
rising ``tck`` edges with TMS high, selects IDCODE at once on ``trst_n``, and
at the falling ``tck`` edge in Test-Logic-Reset when it is entered by TMS. A
new instruction takes
effect on the falling ``tck`` edge in Update-IR. The codes are listed in the
table below, and every other code selects BYPASS.

=============== ====== ============================ ===========================
Instruction     Code   Data register                While selected
=============== ====== ============================ ===========================
IDCODE          0001   32 bits, captures IDCODE     no effect
SCAN_MODE       0100   1 bit, captures 0            test mode on
BIST_RUN        1000   1 bit, captures 0            BIST runs, function held
BIST_STATUS     1001   20 bits, captures the status no effect
BYPASS          1111   1 bit, captures 0            no effect
=============== ====== ============================ ===========================

Test mode forces every clock gate on and changes no function. SCAN_MODE
reaches the ``clk`` domain without a synchronizer, so it is loaded and left
while ``clk`` is stopped (specification section 9).

4.2 Data registers
------------------

The IDCODE is 0x152A1001, with the fields given in the table below.

======= ====================== ================================================
Bits    Field                  Value
======= ====================== ================================================
31:28   version                0x1
27:12   part number            0x52A1
11:1    manufacturer identity  0, assigned at chip level
0       fixed                  1
======= ====================== ================================================

BIST_STATUS holds the bits given in the table below, bit 0 shifted out first.
It captures zeros until the BIST done flag has passed the TAP's two-flop
``tck`` synchronizer. Pass and the failing-macro map hold while the
synchronized done is high, so they need no synchronizer of their own. A new
run clears them with done, and ``rst_n`` clears done alone, so a capture that
meets a reset reads the finished status or zeros.

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
19      done        the last run finished
18      pass        no macro failed in it
17      fail[17]    frame buffer, high 32 bits
16      fail[16]    frame buffer, low 32 bits
15:0    fail[15:0]  bank b of lane L at bit 4L+b
======= =========== ===========================================================

The status clears when a run starts and stays after the run ends, until the
next run or ``rst_n``. After ``rst_n`` it reads zeros until the next run is
done. A run that ended early leaves all zeros.

4.3 Sequences
-------------

Every sequence starts in Run-Test/Idle. TMS and TDI are set after a falling
edge of ``tck`` and sampled on the next rising edge, at which TDO is also
read. An instruction is loaded in the ten steps given in the table below.

====== ==== ============ ===================================== ====
Step   TMS  TDI          State after the rising edge           TDO
====== ==== ============ ===================================== ====
1      1    0            Select-DR-Scan
2      1    0            Select-IR-Scan
3      0    0            Capture-IR
4      0    0            Shift-IR, 0101 captured
5      0    code bit 0   Shift-IR                              1
6      0    code bit 1   Shift-IR                              0
7      0    code bit 2   Shift-IR                              1
8      1    code bit 3   Exit1-IR                              0
9      1    0            Update-IR, new instruction at the
                         next falling edge
10     0    0            Run-Test/Idle
====== ==== ============ ===================================== ====

A data register of n bits is scanned in n+5 steps, as given in the table
below. TDO at step s of the shift is bit s-4 of the captured value.

========= =========== ========= =========================================
Step      TMS         TDI       State after the rising edge
========= =========== ========= =========================================
1         1           0         Select-DR-Scan
2         0           0         Capture-DR
3         0           0         Shift-DR, register captured
4 to n+3  1 at n+3    bit s-4   Shift-DR, Exit1-DR after step n+3
n+4       1           0         Update-DR
n+5       0           0         Run-Test/Idle
========= =========== ========= =========================================

The hand-off sequences are built from these two scans, as listed in the table
below. From Test-Logic-Reset one step with TMS low first reaches
Run-Test/Idle.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Sequence
     - Steps
   * - TAP reset
     - ``trst_n`` low, or five steps with TMS high, then one step with TMS
       low.
   * - IDCODE check
     - After a TAP reset, a 32-bit data scan with TDI low. TDO gives
       0x152A1001, bit 0 first.
   * - BIST start
     - Instruction load of 1000 (TDI 0, 0, 0, 1 in steps 5 to 8).
   * - BIST status
     - At least 5,200 ``clk`` cycles after the BIST start, instruction load
       of 1001 (TDI 1, 0, 0, 1), then a 20-bit data scan. The load ends the
       run and releases the function.
   * - Scan entry
     - Instruction load of 0100 (TDI 0, 0, 1, 0). The tester then drives
       ``scan_en`` and ``clk``. Test mode lasts until another instruction is
       loaded or the TAP is reset.

4.4 BIST timing
---------------

Let B be the cycle in which the ``clk`` domain first samples the BIST_RUN
level high, which is the cycle of the Update-IR falling edge or the next one.
The top holds its function in reset from B+3 and the lanes from B+5, as for
``rst_n``, and the links and the downlink ignore their words. A run that
starts when ``rst_n`` ends has B = F'+1. The engines run
the 5,120 operations of every macro in parallel, and done is set in B+5,134.
It reaches the TAP two rising ``tck`` edges later, about 12 ``clk`` cycles,
so the wait of 5,200 ``clk`` cycles before BIST_STATUS (specification section
11) holds with about 50 cycles to spare. When BIST_RUN is left in cycle B',
the top leaves reset in B'+3 and the lanes in B'+5, and the block starts as
after ``rst_n``.

5. Uplink frame
===============

Each slice gives exactly one frame, with its words sent in the order given in
the table below. The field meanings are those of specification section 2.3.

=================== ===========================================================
Word                Content
=================== ===========================================================
0                   header
1 to hit_count      hit words of lane 0, then lanes 1, 2 and 3, each lane's
                    hits in ascending sort key (specification section 4.7)
hit_count + 1       trailer, 32 zero bits above the CRC-32 of words 0 to
                    hit_count
=================== ===========================================================

A frame starts once all four lanes have handed the end of its slice to the
top, no TIME_SET flush is running (from D+1 to X of section 3.2) and the
previous frame has issued its trailer, so a header can follow a trailer in the
next cycle. A frame starts at least five cycles before its header is on
``ul_data``. Frames go out in slice order with the frame counter rising by
one, from 0 after ``rst_n`` or BIST, and from the TIME_SET slice after a set,
where the first frame has ``restart`` set. A lane that overflowed a slice
adds no hit to its frame and sets its ``overflow`` bit. ``downlink_error`` is
taken by the first frame that starts at or after D+2 of the bad packet.

6. Lane partition ports
=======================

The lane partition ``roi_lane`` is placed four times with ``lane_id`` tied to
its index. Apart from the clock, the links and the test controls, every input
comes from a register at the top and is registered again at the lane's edge,
and every output comes from a lane register and is registered at the top, so
each crossing has a full cycle. The lane constraints budget 3.5 ns of input
delay on the links (the top's 3.1 ns plus its port buffer) and 4.3 ns on every
other port. The ports are listed in the table below.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Port
     - Dir
     - Width
     - Timing
   * - ``clk``
     - in
     - 1
     - clock pin at the middle of the south edge
   * - ``rst``
     - in
     - 1
     - Top reset through one register per lane. The lane's functional reset is
       a register of ``rst`` or ``bist_run``, so the lane leaves reset two
       cycles after the top.
   * - ``lane_id``
     - in
     - 2
     - constant, the lane's index
   * - ``link_valid``, ``link_data``
     - in
     - 4, 160
     - From the top's pins through buffers only, registered at the lane's
       pins. Link 4L+k is at bit k and bits 40k+39 to 40k.
   * - ``tb_tick``, ``tb_slice``, ``tb_offset``
     - in
     - 27, 20, 6
     - The top's time base one cycle late, a new value every cycle.
   * - ``tb_set``
     - in
     - 1
     - One-cycle pulse in the first cycle in which ``tb_*`` carry the values
       of a TIME_SET (D+4), the same cycle in every lane.
   * - ``tbl_write``, ``tbl_lane``, ``tbl_window``, ``tbl_data``
     - in
     - 1, 2, 4, 83
     - One-cycle pulse at D+2 of an accepted WINDOW, the fields valid with it
       only. Every lane sees every write and keeps those whose ``tbl_lane``
       equals its ``lane_id``. ``tbl_data`` is P[82:0].
   * - ``tbl_commit``, ``tbl_commit_slice``
     - in
     - 1, 20
     - One-cycle pulse at D+2 of an accepted COMMIT, with C.
   * - ``tbl_applied``
     - out
     - 1
     - Registered one-cycle pulse in the cycle after the lane copied a
       committed table, exactly once per ``tbl_commit``, at the slice start or
       at a ``tb_set`` while the commit waits. A ``tb_set`` with no commit
       waiting copies the table without a pulse.
   * - ``cfg_link_enable``, ``cfg_roi_bypass``
     - in
     - 4, 1
     - Levels, changed at D+2 of a CONFIG.
   * - ``out_valid``, ``out_hit``, ``out_end``
     - out
     - 1, 1, 1
     - Registered transfer flags. A transfer is a hit, a slice end, or both
       with the end after the hit.
   * - ``out_data``
     - out
     - 64
     - Hit word, valid with ``out_hit``. The top rebuilds bits 63:62 and
       44:40 itself.
   * - ``out_end_info``
     - out
     - 8
     - {uncorrectable, overflow, drops[5:0]}, valid with ``out_end``.
   * - ``out_ready``
     - in
     - 1
     - Credit from a top register. High in cycle t, it allows a transfer at
       the lane ports in t+2. After it falls in cycle t, at most one more
       transfer comes, in t+1. Every transfer is taken.
   * - ``bist_run``
     - in
     - 1
     - Level from a top register. The engine runs on its registered copy and
       is reset by ``rst`` alone.
   * - ``bist_done``
     - out
     - 1
     - High from the end of a run until the cycle after the lane's registered
       ``bist_run`` is low. A run that ended early never sets it.
   * - ``bist_fail``
     - out
     - 4
     - Bank b failed, held until the next run starts or ``rst``.
   * - ``test_mode``
     - in
     - 1
     - Static level from the TAP's SCAN_MODE register, used only as the test
       enable of the clock gates.
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - Chain ends, stitched at scan insertion.

The top keeps an input queue of five transfers per lane and raises
``out_ready`` only while the queue holds at most one, which covers the four
transfers that the credit latency leaves in flight.

7. Requests that meet
=====================

The table below gives the outcome wherever two requests meet on one address
or resource, or states that their order is free. The last column names the
testbench run (``+test=NAME``) in which the case occurs, as found with signal
monitors in RTL simulation, or states that no run covers it. Outcomes that no
run covers were read from the RTL, and those marked (d) were also checked in
directed simulations that are not part of the testbench.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Case
     - Outcome
     - Run
   * - Two WINDOW writes to one window
     - Order is that of decode. Each write replaces the pending entry at its
       D+3, and a commit copies whatever the pending table holds at the copy.
     - ``commit`` rewrites windows between commits. None writes one window
       twice before a commit.
   * - WINDOW or COMMIT while a commit is pending
     - Rejected without effect and reported in ``downlink_error``
       (section 3.3).
     - ``commit``
   * - A commit and a readout start of slice C in one cycle
     - The commit takes effect in a lane from D+4. A lane whose readout
       starts slice C at D+3 or earlier reads C with the old table and
       copies at its next slice start, so lanes can differ by a slice. The
       rule of section 3.3 avoids this.
     - none (d)
   * - A COMMIT naming a slice already started
     - The slice being read, with its re-read passes, keeps the old table.
       Each lane copies at its next slice start. No error is reported.
     - none (d)
   * - A TIME_SET during traffic
     - As in section 3.2. Words on the pins up to D+4 are discarded without a
       count and words from D+5 are kept. Lane FIFOs, slices, sorters and drop
       counts are emptied. A frame started at D or earlier is completed with
       its trailer, later frames of old slices are never sent, and the next
       frame carries the new slice and ``restart``.
     - ``timeset`` (lane 3 still holds a transfer when it flushes)
   * - A TIME_SET while a commit is pending
     - Every lane copies its pending table at D+5 and pulses ``tbl_applied``
       at D+6. The commit is complete, its slice C plays no further part, and
       WINDOW and COMMIT are accepted from D+7.
     - none (d), the reference model excludes it
   * - Two TIME_SETs close together
     - Both act in decode order. The lanes flush at D1+5 and again at D2+5,
       and words on the pins between those cycles are lost without a count.
       The top discards once at D2+9 or later when the second set comes
       before the first discard, and otherwise twice. The next frame carries
       the second set's slice and ``restart``.
     - none (d)
   * - A CONFIG change during traffic
     - The link enable applies to words on the pins from D+3, and words
       already registered or in a FIFO are kept. ROI bypass applies to words
       matched from D+3, so a slice being read at D+3 is filtered partly with
       each setting and its frame holds part of the bypassed hits.
     - ``downlink`` changes both clear of link words and readouts. None
       meets a pass.
   * - BIST_RUN loaded during traffic
     - From B+3 the function is held in reset as for ``rst_n`` (section 4.4).
       The frame being sent stops without a trailer, and slices, tables,
       configuration and time base are lost. The block restarts at slice 0
       without ``restart`` when BIST_RUN is left.
     - ``bist_traffic``
   * - BIST_RUN loaded again while current
     - The BIST_RUN level stays high, so no new run starts. A running run
       continues, and a finished run keeps its status and keeps the function
       held. A new run needs another instruction in between, as specification
       section 5.7 states.
     - none (d)
   * - TAP access during BIST
     - Loading any other instruction, a TAP reset or ``trst_n`` ends the run
       early with MEN low a cycle either side of the BIST_EN change, leaves
       the status at zero and releases the function from B'+3. A data scan
       while BIST_RUN is current goes through its 1-bit register and the run
       continues. Reading IDCODE first needs its instruction, which ends the
       run.
     - ``resets`` (``trst_n`` during BIST, then IDCODE), others none (d)
   * - Reading BIST_STATUS before done
     - Loading BIST_STATUS ends the run, so done never comes and the scan
       returns all zeros. The wait of section 4.4 avoids this.
     - ``resets`` reads zeros after an early end. None loads BIST_STATUS
       during a run (d).
   * - ``rst_n`` during BIST
     - The engines stop. BIST_MEN is gated by the engine's reset, so it is
       low in the reset cycle in which BIST_EN falls and after it, as
       specification section 5.6 requires. Since BIST_RUN is still current,
       a new run starts when the reset ends.
     - ``bist_fault`` (a reset after a failing run, and a reset that cuts
       the second run, which starts again and reports its own faults)
   * - A bank read and write in one cycle
     - Cannot occur. The readout never reads a bank whose write enable is
       high in that cycle, so the write goes first and the read takes another
       bank or a later cycle.
     - ``workload`` (about 5,900 cycles per lane in which a bank still to be
       read is written)
   * - Two copies of a boundary hit in one cycle
     - Both are written in one cycle to different banks, the first copy
       placed first (specification section 4.2). A copy that finds no bank
       is dropped and counted.
     - ``workload``, ``sorter`` (copies without a bank)
   * - The sorter full when a hit arrives
     - As in specification section 4.7. An entry sent in the same cycle frees
       its place first, so no eviction happens then.
     - ``sorter``, ``timeset``, ``wrap``. In ``sorter`` the last candidate
       of a pass, which the readout waits for before it ends the pass, is
       also the first to find the sorter full, once refused and once
       evicting an entry.
   * - ``rst_n`` during a frame
     - The frame stops without a trailer. Words can be taken up to F+2.
       ``ul_valid`` is gated by the top's reset and is low from F+3, the first
       cycle in which the top is in reset.
     - ``resets`` (between frames at the port), and the BIST start of the
       same run, where the functional reset cuts a frame.
   * - A lane transfer in flight at a short reset or BIST hold
     - A lane's reset follows the top's by two cycles, so a lane can still
       send a transfer on a credit from before the reset or hold. The top
       takes no lane transfer until two cycles after its own reset or hold
       ends (F'+5, B'+5), so frames after it carry only later hits.
     - ``resets`` (two-cycle ``rst_n`` pulses, and BIST_RUN ended by
       ``trst_n`` 1 to 4 cycles after its Update-IR, each behind a stalled
       uplink)
   * - BIST_STATUS captured while ``rst_n`` clears the status
     - ``rst_n`` clears done alone, so the capture reads the finished status
       or zeros, never done without pass.
     - ``resets`` (captures 9 to 14 cycles after ``rst_n`` falls)
   * - ``trst_n`` during traffic
     - Only the TAP is reset. Traffic continues unless BIST was running, which
       then ends as above.
     - ``resets``
   * - A downlink packet during reset or BIST
     - Words are ignored from F+3 (B+3) until the top leaves reset. The
       decoder restarts in its header state, so the rest of a packet cut by
       the reset is taken as bad headers and reported in ``downlink_error``.
     - ``resets`` (``rst_n``), none during BIST
   * - A word in the first cycle after reset ends
     - A link word on the pins in F'+5, the lanes' first cycle out of reset,
       is taken, and one in F'+4 is ignored. A downlink word in F'+3 is
       taken, and one in F'+2 is ignored. BIST counts the same from B'.
     - ``resets`` (after ``rst_n``)
   * - ``ul_ready`` low for long stretches
     - The output path holds five words. Behind it the frame rings, the end
       queues of four slices per lane and the lane credits fill, then the
       sorters and readouts stop, and new slices overflow with their hits
       dropped, counted and flagged. No frame is skipped and none waits
       forever. Frames resume in slice order when ``ul_ready`` returns.
     - ``stall`` (1,150 cycles low, end queues full)
   * - A drop counted in the cycle its count is cleared
     - The cleared count restarts at the drops that enter it in that cycle,
       which are reported with the next slice of that ring position. A drop
       enters the count in the FIFO write for a full FIFO and two cycles
       after its classification otherwise, so a drop decided one or two
       cycles before the clear is reported with the next slice of that ring
       position (specification section 4.3).
     - ``stall`` (lanes 1 and 2), checked through the drop totals
