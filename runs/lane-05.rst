.. ============================================================================
.. lane-05.rst    Lane global route after the clock tree
.. ============================================================================

lane-05: global route of the lane
=================================

The lane of lane-04 was taken through the clock tree with hold repair (246
hold buffers) and then through global routing, to judge whether detailed
routing could start. It could not: global routing ended with 7,532
overflowing gcell edges after its extra iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          149038        111806           75.02%             1 /  3 / 1953
    Metal3          261338        174282           66.69%             4 /  1 / 1212
    Metal4          368894        167111           45.30%             1 /  3 / 4007
    Metal5          443351        123904           27.95%             8 /  1 / 360
    Total          1222621        577103           47.20%            14 /  8 / 7532
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow is not spread over the lane. Binned in 100 um squares from the
final congestion report (6,577 entries), it lies over the two bank pairs and
nowhere in the logic column, shown below with x to the right from the lane's
west edge and y upward (a denser symbol is more overflow)::

     1400      .:-::-:.
     1300      -=*=+#+:
     1200      --*=++*:
     1100      =-#=*+#:
     1000      ..:...:
      400      ......-.
      300      +=*=:-*:
      200      #%*++-+:
      100      @@%+*++:
        0     .#+-...:.

The banks start at x 495 um. The report's entries there read, for example::

    violation type: Horizontal congestion
        srcs: net:u_banks/delaynet_25_clk
        comment: capacity:0 usage:1 overflow:1
        bbox = (597.6000, 273.6000) - (604.8000, 280.8000) on Layer -

Over a bank the horizontal capacity is zero: the macro blocks Metal1 to
Metal4, and the Metal5 straps that join the banks' supply pins take the
Metal5 tracks above it. Nets that still cross the banks (the bank clock
branches, ``test_mode``, and nets of the bank interface) then overflow there,
most at the south-west corner where bank 3's pins face the 45 um output band.

The next floorplan should leave Metal5 tracks over the banks between the
supply straps (a wider strap pitch there), keep the bank clock branches and
the bank interface cells on the pin side of each bank, and give the output
band more height. Detailed routing was not started.

Run time: 27 minutes of global routing at 6 threads.
