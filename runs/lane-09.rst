.. ============================================================================
.. lane-09.rst    Lane with full-width pairs and a 12-row output band
.. ============================================================================

lane-09: the output band sized for its own cells
================================================

With the pairs still blocked over the full width, the output band went back
to its 12-row minimum (45.36 um), so that global placement had no room to put
readout logic beside bank 3. Global routing was stopped at its 15th extra
iteration with 5,961 overflows in three places::

    output band, west end (horizontal):  rd_data 1,109   bank nets 1,009   out_data 339   send_upper 303
    over the lower pair (upright):       rd_data 1,417   bank nets 411   bist_fail 100
    over the upper pair's east end:      readout and bank nets, 901

About 300 nets leave the output band for the channel (bank 3's registered
read data, its write data, the sorter's outputs to the lane output and the
output data to the pins), but 45 um of band height carries about 130
horizontal tracks. Nets between the east ends of the readout and ingest bands
crossed the upper pair rather than take a 1.4 mm detour through the west
channel.

The clock tree on this placement gave register arrivals from 2.62 to
3.05 ns (median 2.74 ns), +0.023 ns of setup slack and 305 hold buffers.
