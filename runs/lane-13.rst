.. ============================================================================
.. lane-13.rst    Second ECO round on the lane's extraction
.. ============================================================================

lane-13: second repair of the routed lane
=========================================

The second ECO stage (``flow/common/eco_spef.tcl``, ``make lane-eco2``)
took the repaired lane of lane-12 and repaired it again on sign-off's own
extraction of each corner, read with ``read_spef -corner``, and finished it
to GDS in ``build/roi_lane/eco2``. The stage runs in two sessions, since
global routing in the edit session stopped with GRT-0183 and GRT-0171: the
edit session saves its database, and a new one routes it in full.

Edits, each from a path or pin that the extraction showed:

- Bank 3's read registers sit in the output band and drive the readout
  decoders about 1.2 mm away through the west channel, from size-1 flops and
  buf_1 cells (2.1 to 2.3 ns of slew on about 340 fF). The 394 nets that
  cross a bank pair with under 0.3 ns of slack or over 250 fF got a buf_8
  beside the driver and a buf_4 at the far mouth of the channel.
- ``u_banks/rd_data[225]`` hung on a branch net that runs round a bank pair
  (376 ps of clock slew); it was moved to the nearest leaf.
- 19 clock nets with over 120 ps of wire delay got a buf_16 at a channel
  mouth.
- A buffer at each scan port (sign-off's port_buffers item).
- repair_design, then repair_timing for setup and hold, on the extraction.

The database that was signed off was not made by the committed script as it
stands: in the run, detailed routing stopped on four nets whose pins
repair_timing had swapped, and their wires were removed by hand in a scratch
session; the script now compares the nets on each cell's pins. One antenna
round ran, not three. The committed stage has not been run end to end.

Sign-off of the repaired lane, func mode at the slow corner unless stated
(``--only timing,antenna,routing`` on the stage's result, then the full run
below):

=============================== ================== ==================
Figure                          lane-12            lane-13
=============================== ================== ==================
Setup WNS slow / typ / fast     -1.915 / 0.655 / 0.811 ns   0.047 / 0.569 / 0.764 ns
Setup TNS, slow                 -104 ns            0
Hold WNS slow / typ / fast      -0.237 / -0.178 / -0.172 ns -0.080 / -0.043 / -0.014 ns
Slew misses slow / typ / fast   44 / 3 / 2         4 / 1 / 0
Capacitance misses              66 / 41 / 11       0 / 0 / 0
Clock-pin slew at typical       376 ps             129.7 ps (limit 150)
Antenna nets                    4                  11 (Metal2, worst ratio 440.1)
Ports without a buffer          13                 0
Register skew slow / typ / fast 0.627 / 0.472 / 0.375 ns    0.677 / 0.485 / 0.366 ns
Mean insertion, slow            2.583 ns           2.596 ns
=============================== ================== ==================

The hold misses are at bank 0's write-data pins, whose clock the new
repeater on bank 0's SRAM clock net made later (3.248 against 3.063 ns);
the slew misses are bank 1's A_DIN[50], [52], [55] and [60], which one
buf_2 drives together with bank 0's. Skew did not improve: the tree's root
lies in the middle band and every branch across a bank pair pays for a long
wire, which the lane's new tree steps (``flow/roi_lane/pre_cts.tcl`` and
after) address at the next build of the lane.
