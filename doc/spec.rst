.. ============================================================================
.. spec.rst    Function, formats, floorplan and clocking of Pantino-ROI
.. ============================================================================

===============================================================================
Pantino-ROI specification
===============================================================================

1. Design
=========

Pantino-ROI is the region-of-interest (ROI) hit concentrator at the core of a
pixel-detector module controller. It takes hits from 16 front-end links, files
them by time into overlapping 512 ns slices, and when a slice is old enough to
be complete it corrects, orders and filters the slice's hits against a table
of ROI windows. Every slice gives one frame on a 64-bit uplink. A 16-bit
downlink carries configuration and ROI requests. The process is IHP SG13G2,
the clock is 115 MHz, and the size is about 221,000 placed cells and 18 SRAMs
(section 7.2).

The design has two levels. The lane partition ``roi_lane`` is hardened once
and placed four times (``u_lane0`` to ``u_lane3``). The top ``roi_top`` holds
the shared logic, the frame buffer and the four lanes. Lane L owns links 4L to
4L+3.

The hit word follows the Topix readout word (Calvo et al., "Epitaxial hybrid
pixel with triggerless readout in 130 nm CMOS technology for the Micro Vertex
Detector of the PANDA experiment", section 3.4). Hits arrive out of order
because front-ends release a hit at its trailing edge, and four sources are
merged round-robin, as in OBELIX (Pham et al., "Design of the OBELIX
monolithic CMOS pixel sensor for an upgrade of the Belle II vertex detector",
section 3.3).

The main figures are listed in the table below.

============================ ===================================================
Item                         Value
============================ ===================================================
Clock ``clk``                115 MHz, period 8.695 ns
Clock ``tck``                20 MHz, asynchronous to ``clk``
Links                        16, 40-bit hit word with valid, no flow control
Lanes                        4, each with 4 links, 4 banks of 512x64, 8 windows
Time tick                    8 ns, 27-bit count, 25/23 ticks per ``clk`` cycle
Slice                        64 ticks (512 ns) long, a new one every 56 ticks
Slice ring                   16 slots of 128 hits per lane
Aging                        560 ticks after the slice's end
Sorter                       32 entries per lane
Frame buffer                 512x64, a 128-word ring per lane
Uplink                       64-bit valid/ready, one word per cycle
Downlink                     16-bit valid, in-band packets
============================ ===================================================

2. Data formats
===============

2.1 Hit word
------------

Every link delivers one 40-bit hit word in each cycle in which its valid is
high. The fields are given in the table below.

========= ======= ===========================================================
Bits      Field   Meaning
========= ======= ===========================================================
39:38     header  front-end header, carried through unchanged
37:31     column  pixel column, 0 to 127
30:24     row     pixel row, 0 to 127
23:12     le      leading-edge time, 12 low bits of the tick count
11:0      te      trailing-edge time, 12 low bits of the tick count
========= ======= ===========================================================

The 14-bit pixel address is bits 37:24. A hit's extended leading edge
``le_ext`` is the 27-bit tick count of its leading edge (section 3.2).

2.2 Stored word
---------------

Each hit copy is stored in a bank as a 64-bit word. The 57 data bits are
``{link[1:0], le_ext[26:12], hit[39:0]}`` (data bit 56 is link bit 1, data bit
0 is hit bit 0). They are protected by an extended Hamming (64,57) code. Bit i
of the stored word is position i of the code word. Positions 1, 2, 4, 8, 16
and 32 hold check bits, and the 57 data bits fill the other positions from 3
to 63 in ascending order (data bit 0 at position 3, data bit 1 at position 5).
Check bit ``2^j`` is the XOR of every other position in 1 to 63 whose index has
bit j set. Position 0 makes the XOR of all 64 bits zero.

On read, the syndrome s is the XOR of the indices of all set bits in positions
1 to 63, and p is the XOR of all 64 bits. The outcomes are listed below.

=========== ======= ==================================================
s           p       Outcome
=========== ======= ==================================================
0           0       no error
any         1       single error at position s (0 means position 0),
                    corrected
not 0       0       double error, the word is dropped and the slice's
                    ``uncorrectable`` flag is set
=========== ======= ==================================================

2.3 Frame
---------

Each slice gives one frame of 64-bit words: a header, the hits of lane 0 to
lane 3, each lane's hits in ascending sort key (section 4.7), and a trailer.
A frame with no hits is two words long.

The header fields are given in the table below.

========= =============== =====================================================
Bits      Field           Meaning
========= =============== =====================================================
63:44     frame_counter   slice number
43:34     hit_count       number of hit words in the frame
33        restart         first frame after a time-base set
32        downlink_error  a packet was dropped or a table command rejected
                          since the previous header
31:28     overflow        per lane, lane L at bit 28+L: the slice found its
                          slot in use, and all its hits in that lane were
                          dropped
27:24     uncorrectable   per lane, lane L at bit 24+L: a double error dropped
                          a stored word
23:0      drops           per lane, 6 bits each (lane L at 6L+5:6L): hits
                          dropped by that lane while its time base was in this
                          slice, saturating at 63
========= =============== =====================================================

A hit word has the fields given below.

========= =============== =====================================================
Bits      Field           Meaning
========= =============== =====================================================
63:62     lane            lane number
61:60     link            link within the lane (link number mod 4)
59:45     le_upper        ``le_ext[26:12]``
44:40     zero            always zero
39:0      hit             the hit word as received
========= =============== =====================================================

The trailer holds 32 zero bits above a CRC-32 in bits 31:0. The CRC uses the
polynomial 0x04C11DB7, starts at 0xFFFFFFFF, takes each word's bits from bit 63
down to bit 0, covers the header and every hit word of the frame, and is sent
without reflection or final inversion (the CRC-32/MPEG-2 form over 64-bit
words).

2.4 Downlink packets
--------------------

The downlink carries 16-bit words, one in each cycle in which ``dl_valid`` is
high. Cycles with ``dl_valid`` low may fall anywhere, inside a packet too. A
packet is a header word, a fixed number of payload words for its opcode, and
a check word. The header word holds the marker 0xA in bits 15:12, the opcode
in bits 11:8 and an argument in bits 7:0. The check word is the XOR of the
header and payload words. The payload is read as one field P, first word
most significant.

The opcodes are listed in the table below.

====== =========== ======= =============================================================
Code   Name        Payload Fields
====== =========== ======= =============================================================
0x1    WINDOW      6 words argument[5:4] lane, argument[3:0] window; P[82] enable,
                           P[81:75] row_low, P[74:68] row_high, P[67:61] column_low,
                           P[60:54] column_high, P[53:27] time_start, P[26:0] time_length
0x2    COMMIT      2 words P[19:0] first slice to which the table applies
0x3    TIME_SET    4 words P[56:30] tick, P[25:6] slice, P[5:0] offset
0x4    CONFIG      2 words P[15:0] link enable (link N at bit N), P[16] ROI bypass
====== =========== ======= =============================================================

A packet is dropped, and ``downlink_error`` is set for the next header, when
its check word does not match, its window index is ``ROI_WINDOWS`` or more, or
its offset is 56 or more. A word received outside a packet whose marker is not
0xA, or whose opcode is unknown, is dropped alone in the same way, and the next
word is taken as a possible header. Unused payload bits are ignored.

The decode cycle of a packet is the cycle after its check word is on the pins.
Every action below counts from it.

3. Time base
============

3.1 Counting
------------

The top keeps a 27-bit tick count, a 20-bit slice number and a 6-bit offset
in the slice, with a fractional accumulator. Ticks are 8 ns and the clock
period is 8.696 ns, so the count advances 25/23 ticks per cycle: each cycle
the accumulator gains 2, and when it reaches 23 it loses 23 and the count
advances by 2 instead of 1. The offset advances by the same step modulo 56,
and the slice number increments when the offset wraps. The tick count wraps
at 2^27 and the slice number at 2^20, independently, so a slice number is not
derived from the tick count.

After reset all four values are 0 in the first cycle out of reset. A TIME_SET
packet loads tick, slice and offset and clears the accumulator. The new values
are present in the third cycle after the decode cycle. The lanes see the top's
time base two cycles late.

3.2 Extension of the leading edge
---------------------------------

A hit's age is ``(tick[11:0] - le) mod 4096`` against the lane's time base in
the cycle in which the hit is classified. An age of 2048 or more means a
timestamp ahead of the time base, and the hit is dropped as early. Otherwise
``le_ext = (tick - age) mod 2^27``.

3.3 Slices and aging
--------------------

Slice k covers the ticks from 56k to 56k+63 (as counted by the slice number
and offset), so the first 8 ticks of slice k are also the last 8 of slice k-1.
A hit belongs to the slice that holds its leading edge at an offset of 0 to
55, and a hit at offset 0 to 7 is copied into the slice before as well.

With the lane at slice K and offset O, the hit's position relative to the
start of slice K is ``d = age - O``. For d of 0 or less the hit is in slice K
at offset ``O - age``. Otherwise it is n slices back, with n the smallest
value for which d is at most 56n, at offset ``56n - d``. No divider is used:
twelve compares against 56 to 672 give n.

Slice k is aged, and may be read, once the time base is 560 ticks past its
end, which is at slice k+11 and offset 8. A copy into an aged slice is dropped
as late. A slice has 12 slots of life (11 and 8/56 slices of aging plus its own
length), which leaves 4 of the 16 slots for readout and uplink backlog.

4. Lane
=======

4.1 Ingest
----------

Each link is registered at the lane's pins. A link whose enable bit is clear
is ignored. In the next cycle the word is written into its link's 8-word
FIFO. A word that finds its FIFO holding 8 words is dropped and counted, even
when the merge takes a word from that FIFO in the same cycle. In every cycle
the merge takes one word from a non-empty FIFO, searching in link order from
the link after the one last served (link 0 first after reset and after a
time-base set). A
word can be merged in the cycle after it was written. The merged word is
classified in the cycle after the merge.

4.2 Binning
-----------

Each hit gives one or two copies (section 3.3), each aimed at a slice. The slot
of slice k is ``k mod 16``. When the lane's time base enters slice K, and after
reset or a time-base set for the slice given, slot K mod 16 is claimed for
slice K if it is free. If it is still in use, slice K is an overflow slice and
every copy aimed at it is dropped and counted. A claim takes effect in the
cycle in which the lane first shows the new slice, so a hit classified in that
cycle finds the slot claimed.

A copy into a slice that is not aged and owns its slot goes to a bank with
fewer than 32 of that slot's words: the bank with the fewest, lowest index
first. The boundary copy is placed after the first one and may not use its
bank, if it was placed. A copy that finds no bank is dropped and counted.
Slices before the first slice after a reset or a time-base set are treated as
aged. A hit more than twelve slices back is dropped as late once, whatever its
offset.

A copy occupies word ``{slot, fill}`` of its bank, where fill is that slot's
count in the bank before the write.

4.3 Drop counts
---------------

Every dropped hit or copy (FIFO full, early, late, overflow slice, no bank)
adds one to a 6-bit saturating count chosen by ``K mod 16``. K is the lane's
slice number in the cycle in which the drop is decided, which is the FIFO
write for a full FIFO and the hit's classification otherwise. A full-FIFO drop
enters the count in that cycle and any other drop two cycles after its
classification. The count is read and cleared when the end of a slice with
the same ring position is sent, and reported in that slice's frame. A drop
that enters the count in the cycle of the clear is kept in the new count.
Words removed by the sorter as duplicates are not drops.

4.4 Banks
---------

Each lane has four single-port 512x64 banks. The binner writes at most two
banks in a cycle and its writes are registered, so the readout sees which banks
are busy and reads up to two words a cycle from the others. The read data is
registered next to the macro with no logic in between.

4.5 Readout
-----------

Slices are read strictly in order from the first slice after reset or a
time-base set. The readout starts slice r once it is aged, no earlier than the
cycle after the lane's time base first shows it aged, when no earlier slice is
still being inserted into the sorter and at most one earlier slice is still
draining. If slot r mod 16 is owned by slice r, the readout reads every word
of the slot in the four banks, two words a cycle at most. Each word is
corrected (section 2.2), its leading-edge offset in the slice is computed as
``(le_ext[6:0] - start[6:0]) mod 128`` with start the slice's first tick, and
it is matched against the active ROI table. Matched hits go to the sorter. If
the slot is not owned by slice r, slice r was an overflow slice, and its end
goes to the sorter at once with the overflow flag and no hits. The slot is
freed when the last pass over it ends.

4.6 ROI table
-------------

Each lane holds ``ROI_WINDOWS`` windows (8) in a pending table and an active
table. A WINDOW packet writes one window of one lane's pending table, within 5
cycles of its decode cycle. A hit matches a window when the window is enabled,
``row_low <= row <= row_high``, ``column_low <= column <= column_high`` and
``(le_ext - time_start) mod 2^27 < time_length``. A hit is kept when it matches
any window, or always while ROI bypass is set. ROI bypass applies to each word
as it is read, so a change during a pass affects the rest of that pass only,
and the host changes it between slices where the whole frame matters.

A COMMIT packet names a slice C. Each lane copies its pending table to its
active table when the readout starts the first slice r that is not before C,
that is ``(r - C) mod 2^20 < 2^19``, before reading any word of r. A time-base
set copies the table at once. Every pass over a slice uses one table. From the
decode of a COMMIT until all four lanes have copied the table, every WINDOW and
COMMIT packet is rejected and sets ``downlink_error``. The host must name a C
at least one slice after the slice that the readout will start next, or the
copy takes place at a later slice than C.

4.7 Sorter
----------

The sorter holds 32 entries. Its sort key is, from the most significant field,
the leading-edge offset in the slice (6 bits), the link (2), the pixel address
(14), the trailing edge (12) and the header (2). Entries of a draining slice
always precede those of the slice being inserted. A hit whose key equals that
of a held entry of its slice is a duplicate and is dropped.

A pass over a slice can need more room than the sorter has. When a hit arrives
and all 32 entries are held, the largest key of the slice being inserted is
evicted if it exceeds the new key, and otherwise the new hit is refused. The
smallest key evicted or refused during a pass is kept as its threshold, and
for the rest of the pass every hit of that slice with a key at or above the
threshold is refused. When a pass ends with a threshold, the held entries of
the slice are sent, and once the last of them has gone the readout reads the
slot again. The new pass takes only keys above the last one sent. A slice is
complete after a pass with no threshold. Its hits can be sent only once it is
complete or its pass has ended, because a smaller key can arrive until then.

4.8 Lane output
---------------

The lane sends one transfer per cycle to the top, each a hit, a slice end, or
both. A slice end goes with the slice's last hit, or alone when the slice has
no hit left to send, and carries the slice's ``overflow`` and
``uncorrectable`` flags and drop count. Every slice that the readout starts
gives exactly one end, in slice order. ``out_ready`` from the top is a credit:
the lane may send in any cycle in which its registered copy of ``out_ready``
is high, and every transfer is taken.

4.9 Time-base set in a lane
---------------------------

In the cycle in which the lane first shows a time-base set, the lane discards
the words in its pin registers, FIFOs and classification stage, empties its
slot ring, readout, sorter and output, clears its drop counts, and claims the
slot of the new slice. The ring starts at that slice. Discarded hits, and the
drops of hits classified before that cycle, are not counted: the restart flag
of the next frame tells that they were lost. Hits on the pins in that
cycle and later are kept.

5. Top
======

5.1 Reset
---------

``rst_n`` is synchronized by a two-flop synchronizer and registered once more
to give the top's synchronous reset. A further register gives each lane's
reset, so the lanes leave reset two cycles after the top, in step with the
time base that they see. The lanes' functional reset follows the top's reset
and BIST hold two cycles late, so until it acts a lane can still launch a
transfer on a credit given before them. The top therefore takes no lane
transfer and no table-applied flag until two cycles after its own reset or
hold ends.

5.2 Table and configuration broadcast
-------------------------------------

Window writes, commits and configuration are sent to all lanes through a
register at each side of the boundary, so each reaches every lane in the third
cycle after decode. Each lane keeps the windows addressed to it. Each lane
reports the copy of a committed table with a one-cycle pulse. The link enable
resets to all ones and ROI bypass to zero.

5.3 Frame build
---------------

Each lane owns a ring of 128 words in the frame buffer (lane L at addresses
128L to 128L+127). The top takes each lane's transfers into a small input
queue, writes hits to the lane's ring at one word per cycle over all lanes in
round-robin order, and keeps each slice end with the lane's hit count in an
end queue of 4 entries per lane. A lane's ``out_ready`` is low while its ring,
input queue or end queue could not take the transfers in flight.

5.4 Uplink
----------

Once every lane has an end queued, the uplink sends the oldest slice's frame:
the header, then each lane's hits read from its ring, then the trailer.
``ul_valid`` and ``ul_data`` come from registers, and a word is taken in each
cycle in which ``ul_valid`` and ``ul_ready`` are both high. ``ul_data`` holds
while ``ul_valid`` is high and ``ul_ready`` low.

5.5 Time-base set at the top
----------------------------

From the cycle after the decode cycle of a TIME_SET the top accepts no lane
transfer. The frame being sent, if any, is completed. The top then discards every hit and
slice end that it holds, sets the frame counter to the new slice, marks the
next header with ``restart``, and accepts lane transfers again, no earlier than
8 cycles after the decode cycle.

5.6 Memory BIST
---------------

March C- runs on all 18 SRAMs: the four banks of each lane through their BIST
ports, all lanes in parallel, and the two frame buffer macros, written through
port A and read through port B. Its elements are (w0), up (r0, w1), up (r1,
w0), down (r0, w1), down (r1, w0) and (r0), 5,120 operations per macro. A read
that differs from the expected all-zeros or all-ones word marks its macro as
failing. While BIST runs, every clk-domain function except the BIST engines is
held in its synchronous reset, so all slices are discarded and the time base
restarts at 0 when BIST ends. In functional and BIST mode, ``BIST_EN`` of
each macro changes only with its ``MEN`` and ``BIST_MEN`` low in the cycles
before and after the change. Scan shift and capture do not keep this rule
(section 11.1).

The failing-macro map has bit 4L+b for bank b of lane L, bit 16 for the frame
buffer's low 32 bits and bit 17 for its high 32 bits.

5.7 TAP
-------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, reset by
``trst_n`` alone. The instructions are listed below. Unlisted codes select
BYPASS.

============== ====== ============ ==========================================
Instruction    Code   Register     Action
============== ====== ============ ==========================================
IDCODE         0001   32 bits      default after TAP reset
SCAN_MODE      0100   1 bit        test mode on while it is the instruction
BIST_RUN       1000   1 bit        BIST runs while it is the instruction
BIST_STATUS    1001   20 bits      done, pass and failing-macro map
BYPASS         1111   1 bit
============== ====== ============ ==========================================

The IDCODE is 0x152A1001 (version 1, part number 0x52A1, with the manufacturer
field left at zero for the chip to assign). BIST_STATUS captures
``{done, pass, fail[17:0]}`` with bit 0 shifted out first, and captures zeros
until the done flag has passed its synchronizer. The synchronizer still shows
done for up to two ``tck`` edges after it falls, and pass and the
failing-macro map must not change then. A new run clears them together with
done, since BIST_STATUS can be captured only after a later instruction scan,
while ``rst_n`` clears done alone. Loading BIST_RUN starts a new
run, and to run again it must first be replaced by another instruction.
Loading another instruction, or a TAP reset, ends the run and releases the
functional logic, whether or not the run had finished, and the status stays
until the next run. A ``rst_n`` during a run stops it with the same guard
cycles, and a BIST_RUN still loaded when the reset ends starts a new run.
``tdo`` is held low outside the Shift-IR and Shift-DR states, because the
block has no output enable for the pad.

6. Resets and modes
===================

The resets are listed in the table below with what each one does alone.

============== ==================================================================
Reset          Effect
============== ==================================================================
``rst_n``      Every clk-domain register returns to its reset value: time base,
               rings, FIFOs, tables, configuration, frame buffer pointers and
               the BIST done flag, so BIST_STATUS then captures zeros. Pass
               and the failing-macro map are kept, unseen, until the next run
               clears them (section 5.7). The TAP is unaffected. The reset acts from the
               third clock edge after ``rst_n`` falls, through its
               synchronizer, and from then until it is released no link word
               or downlink word is taken and ``ul_valid`` is low.
``trst_n``     The TAP returns to Test-Logic-Reset with IDCODE selected, which
               ends SCAN_MODE and BIST_RUN. The clk domain continues.
============== ==================================================================

The modes are functional (``func``), scan shift (``shift``, clk at 25 MHz with
``scan_en`` high), capture (``capture``, clk at 115 MHz with ``scan_en`` low),
memory BIST (``bist``) and TAP access (``tap``). Shift and capture need
SCAN_MODE loaded in the TAP, which holds the test enable of every clock gate
high through an unscanned register. SCAN_MODE is loaded and removed while
``clk`` is stopped, since it changes the clock gates' enables directly.

7. Throughput
=============

The design point is one hit per cycle into each lane, summed over its links,
with ROI windows that keep under a fifth of hits. A slice lasts 56 ticks, which
is 51.5 cycles.

=========================== ================================ ======================
Stage                       Load at the design point         Capacity
=========================== ================================ ======================
Lane ingest                 1.0 hit per cycle                1 hit per cycle
Bank writes                 8/7 = 1.14 words per cycle       2 banks per cycle
Readout pass                59 words per slice               2 words per cycle
Sorter                      11.8 matched hits per slice      32 entries, 2 slices
Frame build                 4 x 11.8 = 47 words per slice    51.5 words per slice
Uplink                      49 words per slice (0.95)        51.5 words per slice
=========================== ================================ ======================

With one hit per cycle from a random link, the merge serves one word per cycle
whenever a FIFO holds one, so the FIFOs stay nearly empty and no hit is
dropped.

7.1 Derived sizes
-----------------

The main sizes follow from the hit rate and the reorder bound, as listed in
the table below.

========================= ========= ===================================================
Size                      Value     Derivation
========================= ========= ===================================================
Reorder bound             500 ticks 4 us at 8 ns
Ingest queueing           35 ticks  4 FIFOs of 8 words drained at one word a cycle is
                                    32 cycles, 32 x 8.696 / 8
Pipeline to binning       3 ticks   pin register, FIFO, merge
Aging                     560 ticks 500 + 35 + 3 = 538, rounded up to a multiple of 8
Slice life                12 slots  (64 + 560) / 56 = 11.1, plus the slot being filled
Slots                     16        12 of life and 4 of readout and uplink backlog
                                    (4 x 51.5 = 206 cycles)
Slot capacity             128 hits  58.9 copies per slice at the design point
                                    (51.5 x 8/7), so more than twice the mean
Sorter                    32        11.8 matched hits per slice, two slices in flight
Frame ring                128 words one full slot of one lane
End queue                 4         slice ends waiting for a frame, per lane
========================= ========= ===================================================

7.2 Size
--------

The design was planned at about 84,000 placed cells, from a first estimate of
18,000 cells per lane and 12,000 at the top. Built with ``ROI_WINDOWS`` at 8,
it has 221,022 placed cells of logic, buffers and clock tree, which is 2.6
times the plan. The lane places at 2.9 times its estimate, and the top
synthesizes to its own. The figures are those of runs lane-22 and top-28 on
the RTL of 934a8ad (top-29, which differs from top-28 only in the TopMetal2
of its south supply taps, gives the same counts), printed by
``flow/common/unit_sizes.py`` from the synthesized netlists and the final
databases. Areas are the Liberty cell areas
of the typical corner.

Synthesis keeps the hierarchy, so the cells of a unit are those of its module
instance. The three SECDED instances in the binner and the readout, and the
ROI match in the readout, are counted as units of their own. The final
database is flat but keeps the instance paths, and its cells are given to units
by name (``u_sorter/`` and so on). Cells that the flow inserts at the level's
own top are counted in a row of their own.

The lane's units are listed in the table below. Logic is every cell other than
buffers and tie cells, the SRAMs are counted apart, and placed is the logic,
buffer and clock cells of the unit in the final database.

====================== ====== ====== ===== ========== ====== =========== ======
Unit                    Cells  Logic Flops Area (um2)  Share SRAMs (um2) Placed
====================== ====== ====== ===== ========== ====== =========== ======
Ingest                  5,031  4,434 1,529    124,124  15.4%              5,169
Binner                  6,819  5,361   973    116,887  14.5%              6,372
SECDED                  1,413  1,218     0     17,407   2.2%                704
Banks                     309    300   256     13,499   1.7% 4 (600,410)  1,184
Readout                 4,907  4,265   738     82,647  10.3%              5,046
ROI match and tables    9,040  7,727 1,366    146,334  18.2%              8,608
Sorter                 18,982 16,019 1,982    278,959  34.7%             18,576
Output                    241    221    71      5,538   0.7%                288
BIST                      538    515    32      6,845   0.9%                570
Pin registers             244    234   228     11,296   1.4%                234
Inserted outside units      0      0     0          0   0.0%              4,598
Total                  47,524 40,294 7,175    803,537 100.0% 4 (600,410) 51,349
====================== ====== ====== ===== ========== ====== =========== ======

The top's units are listed in the table below, with the four lanes as one row
counted from the lane. Its share is of the standard-cell area of the whole
design.

========================= ======= ======= ====== ========== ====== ============== =======
Unit                        Cells   Logic  Flops Area (um2)  Share    SRAMs (um2)  Placed
========================= ======= ======= ====== ========== ====== ============== =======
Reset                          15      10      7        403   0.0%                     10
Time base                     493     449     60      7,493   0.2%                    487
Downlink                      465     359    137     10,493   0.3%                    384
ROI broadcast                 210     204    138      7,617   0.2%                    214
Frame build                 6,127   5,291  1,931    160,231   4.6%                  6,097
Frame buffer                   71      66     64      3,190   0.1%    2 (301,300)     473
Uplink                      3,929   3,472    627     71,385   2.0%                  3,775
TAP                           271     256     61      4,877   0.1%                    292
BIST                          498     467     74      7,696   0.2%                    517
Top level                       6       0      0         44   0.0%
Inserted outside units          0       0      0          0   0.0%                  3,377
Four lanes (4 x roi_lane) 190,096 161,176 28,700  3,214,147  92.2% 16 (2,401,638) 205,396
Total                     202,181 171,750 31,799  3,487,575 100.0% 18 (2,702,939) 221,022
========================= ======= ======= ====== ========== ====== ============== =======

The placed instances of the final databases are listed by kind in the table
below. The flow places no tap cells for this kit, and the fill holds no decap.

============================= ======= ========== ======= ========= ============= ===================
Kind                             Lane Lane (um2)     Top Top (um2) 4 lanes + top 4 lanes + top (um2)
============================= ======= ========== ======= ========= ============= ===================
Synthesized logic              39,766    826,484  10,573   306,673       169,637           3,612,608
Repair buffers                  7,899     66,970   3,825    38,717        35,421             306,595
ECO buffers                     1,777     34,098     162     1,960         7,270             138,352
Clock tree                      1,627     66,100     652    27,212         7,160             291,614
Hold buffers                      245      4,001     394     6,425         1,374              22,428
Scan latches and port buffers      35        697      20       421           160               3,208
Tie cells                       7,715     55,992   3,461    25,119        34,321             249,088
Antenna diodes                  1,451      7,898   1,251     6,809         7,055              38,402
Taps                                0          0       0         0             0                   0
Decap                               0          0       0         0             0                   0
Fill                           73,570    542,130 128,793 1,664,607       423,073           3,833,127
SRAM macros                         4    600,410       2   301,300            18           2,702,939
Total                         134,089  2,204,779 149,133 2,379,244       685,489          11,198,360
============================= ======= ========== ======= ========= ============= ===================

Repair buffers are inserted by the resizer at placement and after the clock
tree, for slew, capacitance, fanout and setup. ECO buffers are those of the
repair steps on the routed levels, as repeaters along the lane's routing
channels and buffers beside macro pins. The clock tree holds the tree
builder's buffers and cloned gates and the flow's own trunk, tap and delay
cells. A tie cell is placed for every tied pin, which is the unused reset pin
of each flop and lockup latch (the kit's scan flop always has one) or a tied
SRAM input. None of the lane's 7,212 synthesis buffers is left in the final
database, and the 528 logic cells of the unused SECDED halves (see below) are
removed with them at floorplan. The top's instance count leaves out its four
lane instances.

The counts are compared with the plan in the table below.

==================================== ======= ======= ============= =======
Count                                   Lane     Top 4 lanes + top Of plan
==================================== ======= ======= ============= =======
Plan, first estimate                  18,000  12,000        84,000    1.00
Synthesized, no SRAMs                 47,524  12,085       202,181    2.41
Placed logic, buffers and clock tree  51,349  15,626       221,022    2.63
Placed standard cells, no fill        60,515  20,338       262,398    3.12
All placed instances                 134,089 149,133       685,489    8.16
==================================== ======= ======= ============= =======

The difference lies in the lane. The sorter and the ROI match with its tables
hold 28,022 of the lane's 47,524 synthesized cells (59%, and 53% of its cell
area), and the sorter alone is larger than the lane of the first estimate,
while the sizes of section 7.1 were kept. The sorter compares each candidate
with all 32 entries at once, for order and for duplicates, on a 36-bit key,
and each entry bit (1,696 of its 1,982 flops) takes its next value from
either neighbour or from the candidate, which costs about 590 cells per
entry. The ROI match holds a pending and an active table of 8 windows of 84
bits (1,344 of its 1,366 flops) and compares both words that the readout
reads in a cycle with every window, 6 compares each, which is 96 compares per
cycle. With the 12 windows first planned it would be about half as large
again (about 4,500 more cells per lane, an estimate in proportion, not a
synthesis run).

The ingest, binner and readout hold 16,757 cells, close to the whole first
estimate of a lane. The kit's flops have no enable, so every held register
bit is a flop and a multiplexer (the ingest has 1,529 flops and 1,544 mux2
cells of its 5,031). At the top, the frame build (6,147 cells) and the uplink
(3,890) hold most of the logic, and the top synthesizes within 1% of its
estimate. It places at 1.3 times the estimate, mostly for 3,978 repair
buffers. Tie cells and antenna diodes add 41,139 cells to the design, and fill
adds 423,528 instances.

8. Floorplan
============

8.1 Outline and bands
---------------------

The die is a 5:2 rectangle. The four lanes sit side by side along the north
edge, west to east in lane order, separated by plain channels of at most
40 um. A row strip of about 20 um above them holds the top's link port
buffers. The band along the south holds the frame buffer, the top logic and
the clock entry.

In each lane the four banks form one column flush with one side of the lane,
in two back-to-back pairs, so that each bank's pin edge faces a logic band.
From north to south there are the ingest band (links, FIFOs, binner, bank 0
interface), bank 0 with its pins facing up, bank 1 with its pins facing down,
the readout band (bank 1 and 2 interfaces, decoders, matchers, ROI table,
sorter), bank 2 facing up, bank 3 facing down, and the output band (bank 3
interface, output, BIST, partition pins). The SRAMs block Metal1 to Metal4,
so every net between two bands passes each pair in a routing channel west
of it. The channel spans the pair's full height and holds no cells, so each
pair is blocked for placement over the full lane width. A logic column
beside the pairs, with cells in it, overflowed in global routing (runs
lane-06 and lane-07), because the cells there draw their own traffic through
the only upright path past the banks.

The output band holds the bank 3 interface, the lane output and BIST, and is
sized for them alone. A taller band fills with readout logic whose nets then
cross the pair (run lane-08).

In the south band the two frame buffer macros lie side by side at the middle
of the die with their pins facing north to the lanes' outputs. The TAP, BIST
control and clock entry lie at the west end.

8.2 Utilization
---------------

Utilization is the standard-cell area (taps included, fill and decap excluded)
over the placeable area, which is the core less the macros, their halos and
hard placement blockages. It is 52% at floorplan with the scan-inserted
netlist, in each lane and at the top.

The south band must be at least 300 um tall to hold the frame buffer macros
(219.77 um), their halos and a row of interface registers on the pin side. It
is 347.76 um, because about 500 nets cross every vertical cut over the frame
buffer, where the macros block Metal1 to Metal4, so an 18-row routing corridor
above the buffer carries them (run top-02).
Because the band runs the full die width, it has about three times the area
that the top's cells need at 52%. The top's logic is therefore placed in
regions at its interfaces, each sized for 52%, and the rest of the band and
the channels are hard placement blockages kept for the lane buses, the clock
trunk and the power straps.

8.3 Pins and layers
-------------------

Link inputs are on the north edge in link order, west to east, each above its
lane. The downlink, uplink, ``clk`` and ``rst_n`` are on the south edge, with
``clk`` within 100 um of the southwest corner. The TAP and scan ports are on
the west edge. Lanes route Metal1 to Metal5 and carry their grid on Metal5 and
TopMetal1, with supply pins on TopMetal1. The top routes up to TopMetal1, and
TopMetal2 carries power only.

9. Clocking
===========

``clk`` enters at the southwest corner. A top-level trunk runs along the south
band to the middle of the die, and from there a balanced H-tree reaches each
lane's clock pin at the middle of its south edge and the top's own leaf
clusters. Every lane copy then has the same internal latency. The insertion
delay from the ``clk`` pin to any flop or SRAM clock pin is at most 5.1 ns,
and the skew over all flops and SRAMs of both levels is at most 0.6 ns, in
every mode.

The lane's tree is an H-tree from its clock pin, with leaf clusters of eight
sinks (the library's fanout limit). Its insertion delay is about 2.3 to 3.1 ns
at the slow corner (the lane's timing view), not the 1.8 ns first planned,
because the tree needs 14 levels to reach 7,178 sinks and the clock pin lies
1 mm from the lane's centre.

The top's trunk and H-tree are built by the flow's own script
(``flow/roi_top/clock_tree.tcl``), not by the tree builder. The trunk runs
from the pin up to the band and along it to the root in the middle of the
die, with a buffer every 450 um. From the root, two branches and four leaves
form an H-tree whose halves are mirror images, and each leaf buffer drives
one lane's clock pin, so every lane pin sees the same buffers and wire
lengths. The clock nets route on Metal4 to TopMetal1.

The top's own registers hang from taps in six clusters: the TAP, BIST and
reset registers west of the downlink side (tapped from the trunk's first
stage), the frame buffer's clock pins, and the downlink and uplink sides,
each split in two at the median of its registers (tapped from the root). The
tree builder makes each cluster's tree. The lanes' registers see the clock at
their pin's arrival plus the lane's own tree, which the lane's slow timing
view gives; ``flow/roi_top/clock_balance.tcl`` then inserts delay cells ahead
of each cluster's tap until its mean arrival at the slow corner is closest to
that of the lanes' registers.

The clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate``
wrapper. They gate the BIST engines and the idle readout. Their test enable is
the TAP's SCAN_MODE bit, which comes from an unscanned register. Each SRAM's
BIST clock pin is joined to its functional clock pin.

``tck`` is asynchronous to ``clk``. Three signals cross: BIST_RUN and the
status read go through ``sync_bit`` synchronizers, with the status captured
only after a synchronized done, and SCAN_MODE is static while ``clk`` runs.

The port budgets are listed in the table below. Input and output delays count
from the mean clock arrival at the port registers.

=============================== =============================== =======================
Ports                           Budget                          Modes
=============================== =============================== =======================
``link*``                       input 3.1 ns max, 0.1 ns min    func, capture, bist, tap
``dl_*``, ``ul_*``              4.3 ns max, input 0.2 ns min,   func, capture, bist, tap
                                output 0 ns min
``tdi``, ``tms``, ``tdo``       40% of the ``tck`` period       every mode
=============================== =============================== =======================

Setup uses 0.26 ns of uncertainty and hold 0.05 ns, with 5% on-chip
variation. Every crossing between the top and a lane is registered on both
sides.

10. Power
=========

VDD and VSS each enter at six taps on TopMetal2, three on the north edge and
three on the south. The static IR-drop limit is 2% at 1.25 times the heavier
of the full-rate workload and all-bank BIST, which is 1.6% at that workload's
own current. The levels' drops add, so the limit is shared as 1.0% for the top
and 0.6% for the lane. SRAM supply pins (VDD!, VDDARRAY!, VSS!) run upright on
Metal4 and are joined by Metal5 straps across the macros.

The lanes own every layer up to TopMetal1, so TopMetal2 is the top's only
conductor across them, and the lane's TopMetal1 pins do not carry the top's
current in the sign-off's drop analysis. The top's grid
(``flow/roi_top/pdn.tcl`` and ``topmetal2.tcl``) therefore runs TopMetal2
north-south over the lanes: a 22 um strap over each full-height supply pin of
each lane, from the band to the north edge, joined to the pin by TopVia2
along its length. In the band, TopMetal2 runs east-west in 28 um bars of
both rails across the die; the two highest are the buses under the lanes.
VSS straps run into the upper bus. VDD straps stop 5 um short of it and reach
the lower bus by a 10 um TopMetal1 jumper under it. TopMetal1 stripes under
every second pin pair of the lanes join the standard-cell rails to the bars
and, in the north strip, to the straps. A south tap is a finger over 300 um
of the edge, from the die edge to its rail's bus, drawn as ten strips 25.5 um
wide and 5 um apart so that no TopMetal2 is wider than the 30 um above which
the kit's rules ask for slits (bars are 28 um for the same reason); a north
tap is the ends of its rail's straps within 300 um of the tap point. A grid
of horizontal TopMetal2 pairs and single 10 um taps, the first plan, dropped 14.7% (run top-04).

10.1 Static IR drop per rail
----------------------------

Sign-off computes a static drop for each rail and level with ideal supplies at
the level's own supply pins: the top's at its TopMetal2 taps, with each lane
drawing its own run's power at its TopMetal1 pins, and the lane's at those
pins. The drop of a lane's cell is the top's drop at that lane's pins plus the
lane's own, so the two levels' worst drops are added per rail. Because the
analysis is linear in the load currents, the drop at 1.25 times the load is
1.25 times the drop at the load, and the factor is applied to the sum.

The full-rate workload is the heavier load at both levels (top 395.2 mW
against 382.9 mW for the all-bank BIST run, lane 88.0 mW against 74.5 mW, on
top-24 and lane-20), and it also gave the larger drop on each rail. The
figures are listed in the table below.

======= ============== ============== ============ =============== ======
Rail    Top, workload  Lane, workload Sum          Sum x 1.25      Limit
======= ============== ============== ============ =============== ======
VDD     0.574%         0.089%         0.663%       0.829%          2%
VSS     0.549%         0.085%         0.634%       0.792%          2%
======= ============== ============== ============ =============== ======

The top's figures are of run top-29 (394.8 mW) and the lane's of run lane-22
(88.0 mW), both from ``signoff run`` on the signed-off databases. The
all-bank BIST run, last made on top-24 and lane-20
(``signoff run --only power,ir -D power_run=bist_traffic``) dropped 0.558% on
VDD and 0.535% on VSS at the top, where each lane still counts at its
workload power, and 0.092% and 0.083% in the lane.

11. Test
========

Scan is full scan with synchronous resets: eight chains per lane and four at
the top, balanced within 2% of each other at each level. Chains never cross a
partition. Each chain is stitched in placement order, and a lockup latch
(``sg13g2_dllrq_1``) stands wherever it passes from one clock branch to
another and at its end. The branches are the clock gates' outputs, the three
band taps of a lane and the five register clusters of the top. A lockup latch
is clocked by the branch of the flop before it and is open while that clock
is low. The top's chains are stitched cluster by cluster. Chain 8L+i is chain
i of lane L, and chains 32 to 35 are the top's. TAP flops are not scanned,
nor are the first stages of the top's two clk-domain synchronizers (``rst_n``
and BIST_RUN), which must feed their second stage alone.

Scan mode is entered by loading SCAN_MODE in the TAP. The tester then drives
``scan_en`` and ``clk``. ``scan_en`` changes no earlier than a ``clk`` edge
and at most 16 ns (40% of the shift period) after it, and the next edge, of
shift or capture, comes at least one shift period (40 ns) after the edge
before the change. Shift mode times ``scan_en`` as data within this budget,
from the port to the scan enable of every scan flop in the top and the
lanes. Memory BIST is started by loading BIST_RUN and read by loading
BIST_STATUS once the run has had 5,200 clk cycles.

11.1 SRAMs in shift and capture
-------------------------------

No SRAM input is held by ``scan_en`` or SCAN_MODE. Every enable, address and
data input of the 18 macros comes from scan flops, directly or through a few
gates, and every clock pin takes ``clk`` without a clock gate. The BIST
engines' flops run on their clock gates, which SCAN_MODE holds open, so they
shift with every other flop. The drivers of the bank pins in the final lane
netlist are listed below.

====================== =============================== ======================================================
Bank pin               Source in the RTL               Driver in the netlist
====================== =============================== ======================================================
A_CLK, A_BIST_CLK      ``clk``                         clock tree, no gate
A_MEN                  bank written or read            or2 of binner and readout scan flops
A_WEN                  binner write enable             scan flop ``u_binner/wr_en[b]``
A_REN                  bank read and not written       nor2b of scan flops
A_ADDR                 write or read address           mux2 of binner and readout scan flops
A_DIN                  binner write word               scan flops ``u_binner/write_word``
A_BIST_EN              BIST engine ``bist_en``         scan flop ``u_bist/u_march/bist_en``, lane chain 7
A_BIST_MEN             ``memory_enable`` and not rst   nor2 of a scan flop and the lane's ``rst``
A_BIST_WEN, A_BIST_REN ``mem_write``, ``mem_read``     scan flops
A_BIST_ADDR            ``mem_addr``                    9 scan flops
A_BIST_DIN             ``mem_data_one``                one scan flop for all 64 bits
A_BM, A_BIST_BM, A_DLY tied high                       tie cells
A_DOUT                 read data register              D pins of 64 scan flops ``u_banks/rd_data``
====================== =============================== ======================================================

In the top, the lane's ``rst`` and ``bist_run`` come from the scan flops
``u_reset/lane_rst[L]`` and ``u_bist/run_started``, and its ``test_mode``
from the TAP's unscanned SCAN_MODE register. The frame buffer pins are driven
as the next table shows.

=============================== ============================= ======================================================
Frame buffer pin                Source in the RTL             Driver in the netlist
=============================== ============================= ======================================================
A_CLK, B_CLK, BIST clocks       ``clk``                       clock tree, no gate
A_MEN, A_WEN                    ring write enable             scan flop ``u_frame_build/write_enable``
A_ADDR, A_DIN                   ring write address and word   scan flops
B_MEN, B_REN                    frame read enable             nand3 of uplink scan flops
B_ADDR                          frame read address            scan flops and mux4
A_BIST_EN, B_BIST_EN            BIST engine ``bist_en``       scan flop ``u_bist/u_engine/bist_en`` (chain 35)
A_BIST_MEN, A_BIST_WEN          enable and write, not rst     and2 of engine scan flops and ``u_reset/rst``
B_BIST_MEN, B_BIST_REN          enable and read, not rst      and2 of engine scan flops and ``u_reset/rst``
A_BIST_DIN, A_BIST_ADDR,        ``mem_data_one``,             scan flops
B_BIST_ADDR                     ``mem_addr``
A_REN, A_BIST_REN, B_WEN,       tied low                      tie cells
B_BIST_WEN, B_DIN, B_BIST_DIN
masks, A_DLY, B_DLY             tied high                     tie cells
B_DOUT                          read data register            D pins of 32 scan flops ``u_frame_buf/read_data``
A_DOUT                          unused                        open
=============================== ============================= ======================================================

Shift. Each shift edge moves new bits into these flops, so every macro is
accessed on a large share of the shift edges, with arbitrary addresses and
data, and many of those accesses are writes. ``BIST_EN`` follows the bits
that pass through its flop, so with random patterns it changes on about half
the shift edges while accesses go on. The rule of section 5.6, that ``BIST_EN`` changes only with
``MEN`` and ``BIST_MEN`` low in the cycles before and after, therefore holds
in functional and BIST mode only. The contents of every SRAM are undefined
after a shift.

Capture. The capture edge gives each macro the access that the loaded state
selects, which can be a write, a read or a BIST access with ``BIST_EN`` high,
and the capture edge can itself change ``BIST_EN``. The read data registers
capture ``A_DOUT`` and ``B_DOUT``, which hold the word of the macro's last
read in shift, so their captured values are unknown to a pattern generator.

The figures below come from the scan shift simulation
(``tests/cases/scan_shift.py``, seed 1) on the final netlists of lane-22 and
top-28. Each run loads the chains, applies one capture edge and unloads them.
The access counts are taken over the 1,057 unload edges, because the load
starts from unknown flop values.

=============================================== =================== ===================
Figure                                          Lane alone          Top with four lanes
=============================================== =================== ===================
Shift edges, load and unload                    2,114               2,114
Bank accesses in 1,057 unload edges             524 to 540          387 to 498
Bank writes in 1,057 unload edges               362 to 379          292 to 386
Frame buffer writes (A) and reads (B), unload                       332 and 168
``BIST_EN`` changes of a lane's banks           559                 531 to 584
``BIST_EN`` changes of the frame buffer                             680, and 1 at capture
Macros accessed at the capture edge             1 of 4              5 of 18
Read data flops that captured an unknown value  192 of 256          896 of 1,088
Other flops that captured an unknown value      0                   0
SRAM model messages on ``BIST_EN``              2,052               9,287
=============================================== =================== ===================

Each model message is accepted only from a macro whose ``BIST_EN`` is driven
by a scan flop, at the edge after that flop changed by shift or by capture.
The flop's values are predicted from the pattern and from the unloaded chain
data, and any other message fails the run. In the lane run all 2,052
messages follow a shift edge. In the top run 9,282 follow a shift edge and 5
follow the capture edge, which changed the ``BIST_EN`` of the frame buffer and
of lane 1.

11.2 Surviving mutants
----------------------

Sign-off's mutant check leaves six mutants that no testbench run catches,
three in its draw at the top and three in the lane's own draw. It counts a
seventh, mutant 5 of the top, as equivalent only while its proof finishes
within the check's CPU limit. The numbers are those of the check's default
draw, which follows the RTL text. None of the seven changes an output that
the block defines, for the reasons given below. Each is listed in the table
below with the run that reaches the changed logic.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 34 16

   * - Level
     - Mutant
     - Change
     - Why no defined output changes
     - Run that reaches it
   * - top
     - 5
     - ``rtl/lane_bist.sv`` line 77. The fail flags of lane 2 are not
       cleared by ``rst``.
     - Every run clears the flags at its start, before the top can record
       them.
     - ``bist_fault`` (reset after a failing run, and a reset in mid-run)
   * - top
     - 95
     - ``rtl/lane_out.sv`` line 58. A transfer of lane 3 may fire in the
       flush cycle.
     - The lane's credit is low in every flush cycle.
     - ``timeset`` (lane 3 holds hits when the set comes)
   * - top
     - 96
     - ``rtl/lane_binner.sv`` line 290. The fill counts of lane 0's current
       slot are cleared in every cycle in which the slot is free.
     - The counts of such a slot are never read before its next claim.
     - ``stall`` (overflow slices)
   * - top
     - 99
     - ``rtl/march_cminus.sv`` line 184. The engine of lane 0 leaves its
       finished state while BIST_RUN is current and starts another march.
     - The status is recorded in the one cycle in which its done flag is
       high, and the second march writes only banks that the function does
       not read.
     - ``bist_traffic``, ``bist_fault``
   * - lane
     - 7
     - ``rtl/lane_out.sv`` line 107. ``out_data`` also loads on a transfer
       that carries only a slice end.
     - ``out_data`` is defined only with ``out_hit``, and the top uses it
       only then.
     - every run
   * - lane
     - 20
     - ``rtl/lane_readout.sv`` line 167. Bit 20 of the readout's first tick
       is stuck at 0.
     - Only bits 11:0 of the first tick are read.
     - ``wrap`` (tick count near 2^27)
   * - lane
     - 31
     - ``rtl/lane_binner.sv`` line 143. The slot of the boundary copy of a
       hit eleven slices back is taken from an even slice number.
     - That copy is always late, so the slot addresses no write.
     - ``lateness`` (hits in the oldest slice that is not aged)

Mutant 5 leaves the fail flags of lane 2 set through a reset. The top reads a
lane's flags only when it records the status, in a cycle of a run in which
every engine is done (section 5.6). An engine reaches its done state only from
idle through a start, and the flags are cleared in the cycle of that start.
A reset returns the engine to idle, so no run can end between a reset and the
next start, and the flags that the reset left are cleared before the top can
take them. A start while the engine is in mid-run cannot occur either. The
engine's run level falls for at least one instruction scan between two runs,
and the engine is idle within three cycles of its fall, or at once on a
reset. The ``bist_fault`` run reaches the changed logic twice. A reset
follows a run in which every bank failed, and a reset cuts the second run,
which starts again while BIST_RUN is still loaded and reports its own faults.

Mutant 95 lets a transfer of lane 3 fire in the cycle in which the lane
flushes, D+5 of a TIME_SET. The top holds ``out_ready`` low at the lane ports
from D+2 until X+1, with X at D+9 or later (Pantino-ROI interface, section
3.2). The lane's registered credit is then low from D+3 to X+2, which holds
the flush cycle, so no transfer fires with or without the flush term. In the
``timeset`` run lane 3 gets 24 matching hits in the slice that ages about 40
cycles before the first set, so that it still holds a transfer when it
flushes.

Mutant 96 clears the fill counts of the current slice's slot whenever that
slot is free. After a claim the slot stays in use until its slice has been
read, at least eleven slices later, so the slot of the current slice is free
after its first cycle only when that slice overflowed and the readout of the
slice sixteen before released the slot during it. An overflow slice has no
claim, so no copy is written to the slot, and the readout finds the slot not
owned and sends the overflow end without reading the counts. The next claim
of the slot clears them in any case.

Mutant 99 makes the engine of lane 0 return to idle from its finished state
while BIST_RUN is current, so it starts another march at once and its done
flag is high for one cycle only. The lane engines start two cycles after the
frame buffer engine and run the same 5,120 operations, so that cycle is the
first in which every engine is done, and the top records the same status in
it, which stays until the next run. The second march writes only the banks of
lane 0 while the function is held, and it ends with the guard cycles of an
early end when BIST_RUN is left. The function then starts as after ``rst_n``
and reads only words that it has written since, so the patterns left in the
banks are never read.

Mutant 7 loads ``out_data`` on every transfer, also on one that carries only a
slice end. At the lane ports ``out_data`` is defined only with ``out_hit``
(Pantino-ROI interface, section 6). The top stores it with every transfer,
but it writes a stored word into the frame buffer only for a transfer with a
hit. The register that feeds the frame buffer's data pins loads in every
cycle, and the macro takes its value only with its write enable. No output of
the block changes, while the lane's own ``out_data`` does, so only a bench of
the lane alone could see this mutant. Such a bench would hold ``out_data`` to
a value that the interface leaves free.

Mutant 20 holds bit 20 of the first tick of the slice being read at 0. Only
bits 11:0 of the first tick are used, for the offset in the slice and as the
sorter's first tick. The upper bits feed only their own register through the
adder, whose carries move upward, so bit 20 reaches no other logic.

Mutant 31 takes the slot of the boundary copy of a hit that is eleven slices
back from an even slice number. A slice is aged eleven slices and 8 ticks
after its start (section 3.3), so that copy, twelve slices back, is always
late and is never written. Its slot then forms only the write address of a
bank that the first copy does not write, and a bank takes its write address
only with its write enable, so the address reaches no macro pin. The
``lateness`` run has three such hits in each lane, each kept in the oldest
slice that is not aged, with its boundary copy dropped as late.

Each of the seven mutants was also simulated in the twelve testbench runs,
on sign-off's mutated netlists, with every output of the block compared cycle
by cycle with the design without a mutant (``ul_valid``, ``ul_data`` in every
cycle, ``scan_out`` and ``tdo``). No output differed, while a caught mutant
used as a control did. These comparisons were run once and are not part of
the testbench.
