.. ============================================================================
.. design_review.rst    Faults found in the plan and their fixes
.. ============================================================================

===============================================================================
Pantino-ROI design review
===============================================================================

1. Findings
===========

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. The findings are listed in
the table below, each with the case that fails, its severity, the fix or the
reason for none, and the run or check that covers it. Runs are the bench's
``+test=NAME`` runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Slices striped over a bank pair with write priority: the slice being
       read shares its banks with the slice being filled, so a 59-word slice
       takes 59 to 69 cycles against a 51.5-cycle period and the ring overruns.
     - serious
     - Each slot owns 32 words in every bank. The binner writes at most two
       banks a cycle, so readout always has two banks free.
     - ``workload``
   * - R2
     - Each sorter had to empty through the shared frame-build port before the
       next slice could be read, about 80 cycles per slice, and end-of-slice
       words added four more words per slice.
     - serious
     - A slice sequence bit lets the next slice be inserted while the last one
       drains. Slice ends travel beside the last hit and take no word.
     - ``workload``
   * - R3
     - With one 128-word region per lane, lane 3 could write slice s+1 only
       after frame s had sent lane 3's hits, so frames started 62 cycles apart.
     - serious
     - Each lane owns a 128-word ring with its own pointers across slices.
     - ``workload``, ``stall``
   * - R4
     - A hit at the last tick of a slice with 500 ticks of lateness reached the
       pins 13 ticks before the slice aged at 512 ticks, and up to 32 cycles of
       ingest queueing dropped it as late.
     - serious
     - Slices age 560 ticks past their end (specification section 7.1).
     - ``lateness``
   * - R5
     - A readout backlog used up the spare slots. The binner then overwrote a
       slot or skipped a slice that the top waited for forever.
     - serious
     - A new slice that finds its slot in use drops its hits with a count and
       is still closed with the overflow flag.
     - ``stall``
   * - R6
     - A window write during a readout split a slice between two tables, and
       two lanes could cut over at different slices.
     - serious
     - Writes go to a pending table. A commit names the first slice it applies
       to, and each lane copies the table when its readout starts that slice.
     - ``commit``
   * - R7
     - A time-base set from about 1,000,000 to 0 put new slice 0 into a slot
       still holding an open slice and extended FIFO hits against the wrong
       time.
     - serious
     - A set flushes every lane, the ring restarts empty and the first frame
       after the set carries the restart flag.
     - ``timeset``
   * - R8
     - A window from 134,217,600 to 400 spans the 2^27 wrap and matched nothing
       with two plain compares, and a slice number derived from the tick count
       jumped at the wrap.
     - moderate
     - Windows are a start and a length matched modulo 2^27. The slice number
       and offset are counted beside the tick count and loaded with it.
     - ``wrap``
   * - R9
     - BIST started in mid traffic broke the macros' rule of no access a cycle
       either side of a BIST_EN change, and frames went on with BIST data.
     - serious
     - While BIST runs the functional logic is held in its synchronous reset.
       MEN stays low a cycle either side of each BIST_EN change.
     - ``bist_traffic``, ``bist_fault``
   * - R10
     - A hit in the overlap goes out in two frames and the sorter's duplicate
       check never sees both copies.
     - moderate
     - None. The requirement writes boundary hits into both slices, so each
       overlapping frame is complete for its time range.
     - ``workload``, ``sorter``
   * - R11
     - A 250 um band could not hold the 219.77 um frame buffer macros with
       their halos and a register row.
     - serious
     - The band is fixed at the height it needs and the lane width is solved
       for the 5:2 outline.
     - floorplan check in CI
   * - R12
     - A full-width band 300 um tall gives the top about 1.3 mm2 of placeable
       area against 0.55 mm2 of cells at 52%.
     - serious
     - The top's logic is placed in regions at its interfaces, each sized for
       52%. The rest is hard placement blockage.
     - utilization check in CI
   * - R13
     - Four independent links at 0.25 hit per cycle run the merge at 100% of
       its capacity, and about 2% of hits found their FIFO full.
     - moderate
     - The workload offers exactly one hit per cycle per lane from a random
       link. Bursts are absorbed by the FIFOs and drops are counted.
     - ``workload``, ``lateness``

2. Second review
================

A second reading of the plan found the cases below. Each is now settled in
the specification and has a run.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 14

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Slice s drains 20 entries and slice s+1 holds 12. A smaller key evicts
       hit A of s+1, a freed entry takes a later hit B, and the re-read pass
       takes only keys above B, so A is lost without a count.
     - serious
     - The smallest key evicted or refused in a pass is a threshold above
       which the pass refuses that slice's hits, and the re-read pass starts
       once the slice has drained (specification section 4.7).
     - ``sorter``
   * - S2
     - A time-base set left old slices in the frame buffer, and the top then
       paired slices of different lanes for good.
     - serious
     - The top stops taking lane transfers at the set, finishes the frame being
       sent and discards everything it holds (section 5.5).
     - ``timeset``
   * - S3
     - Window writes sent after a commit changed the table that was committed,
       depending on readout backlog.
     - serious
     - Window writes and commits are rejected and flagged until every lane has
       copied the committed table. A time-base set copies it at once.
     - ``commit``
   * - S4
     - Slice ends had no flow control and an empty slice had no hit to carry
       its end.
     - serious
     - A slice end is a transfer of its own or rides with the last hit, and
       the top's end queue of 4 per lane holds back the lane's credit when it
       is full.
     - ``stall``
   * - S5
     - The scan-mode bit reached the clock gates through scanned flops, so
       shifting turned the gates off.
     - serious
     - The clock gates' test enable comes straight from the unscanned TAP
       register, which is static during scan.
     - scan shift simulation through every chain (not written yet)
