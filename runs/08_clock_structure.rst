Run 08: clock structure by region
=================================

Run 07 missed setup at the slow corner by 0.111 ns, and its rule report counted 20 clock shapes, all on one trunk net
of the tool's default tree that the ECO's trunk rounds had moved into the street between the bank columns. Run 08
replaces that tree with a clock structure planned from the floorplan (plan, Clocks and resets, Clock structure), makes
the flow's last timing agree with sign-off's, and removes the trunk rounds. This record first gives the figures of run
07 that the plan was drawn from, then the trials on the way, then run 08.

Run 07 measured
---------------

The figures below describe the core clock tree of run 07 and the routing room around it. No flow stage was run again
for them. The trunk figures come from ``make clock-nets`` on run 07's ``final.odb`` (the ECO result) and ``route.odb``,
and the routing figures from run 07's global route, repeated on its ``cts.odb`` in a scratch folder.

The street is the gap between the bank columns (x 794.5 to 874.6 um). Where it is flagged, only the part above the
upper window buffer (y above 1177.2 um) counts. The channels run between the bank rows: A (y 1177.2 to 1202), B
(y 1393.4 to 1512), C (y 1703.3 to 1723.7) and D (y 1915 to 2033.6). The keep-out is x 1589.8 to 1889.8 um, y 745.1 to
1045.1 um, and the ring is the 20 um band around it.

Trunk nets
~~~~~~~~~~

A trunk net is a clock net that drives another tree cell (buffer, inverter or clock gate). The levels count the tree
cells between the clock port and the net, so the port's own net is level 0. The script found 878 trunk nets among the
3,289 clock nets reached from the two ports in ``final.odb``, the same count as the route stage's trunk rule. Every clock net with a tree cell
load was reached from a port.

.. list-table:: Trunk nets by level, run 07 ``final.odb`` (lengths in um, span is the mean half perimeter of the
   driver and load box)
   :header-rows: 1

   * - Clock
     - Level
     - Nets
     - Loads
     - Span
     - Metal4
     - Metal5
     - In the street (no pin there)
     - Within 20 um of the keep-out
   * - ``clk``
     - 0
     - 1
     - 1
     - 297
     - 198
     - 99
     - 0
     - 0
   * - ``clk``
     - 1
     - 1
     - 1
     - 1,281
     - 1,014
     - 266
     - 0
     - 0
   * - ``clk``
     - 2
     - 1
     - 3
     - 1,529
     - 430
     - 1,115
     - 0
     - 1
   * - ``clk``
     - 3
     - 3
     - 7
     - 912
     - 1,568
     - 1,381
     - 1 (0)
     - 1
   * - ``clk``
     - 4
     - 7
     - 27
     - 1,092
     - 4,750
     - 6,699
     - 2 (1)
     - 3
   * - ``clk``
     - 5
     - 16
     - 41
     - 677
     - 6,277
     - 6,867
     - 1 (0)
     - 4
   * - ``clk``
     - 6
     - 38
     - 92
     - 380
     - 7,466
     - 9,369
     - 2 (1)
     - 5
   * - ``clk``
     - 7
     - 91
     - 265
     - 260
     - 8,898
     - 15,980
     - 2 (1)
     - 3
   * - ``clk``
     - 8
     - 265
     - 616
     - 177
     - 23,104
     - 29,958
     - 6 (3)
     - 5
   * - ``clk``
     - 9
     - 426
     - 2,099
     - 243
     - 53,384
     - 71,152
     - 7 (1)
     - 6
   * - ``clk``
     - 10
     - 9
     - 50
     - 264
     - 1,331
     - 1,404
     - 0
     - 0
   * - ``apb_clk``
     - 0 to 3
     - 20
     - 85
     -
     - 2,499
     - 2,730
     - 0
     - 0

The ``clk`` trunk has 108.4 mm of Metal4 and 144.3 mm of Metal5, with 0.49 mm on Metal3 and 0.19 mm on Metal2, mostly
pin access. No trunk net of ``apb_clk`` reaches the street or the ring. The
per-net listing comes from ``make clock-nets`` on the same databases.

Trunk nets in the street
^^^^^^^^^^^^^^^^^^^^^^^^

In ``final.odb`` 21 trunk nets of ``clk`` have wire in the street above the window buffer. Eight of them have no pin
there, so the street is only their path.

.. list-table:: Trunk nets with wire in the street, run 07 ``final.odb`` (box of driver and loads, x1 y1 x2 y2 in um)
   :header-rows: 1

   * - Level
     - Net
     - Driver
     - Box
     - Length in the street (um)
     - Pins in the street
   * - 3
     - ``clknet_2_0__f_clk``
     - ``sg13g2_buf_16``
     - 809.9 988.5 1422.2 1627.2
     - 526
     - 1
   * - 4
     - ``clknet_3_0__f_clk``
     - ``sg13g2_buf_16``
     - 397.3 1404.3 1265.1 2017.0
     - 680
     - 1
   * - 4
     - ``clknet_3_1__f_clk``
     - ``sg13g2_buf_16``
     - 1177.1 417.3 1455.8 1400.5
     - 323
     - 0
   * - 5
     - ``clknet_leaf_4_clk``
     - ``sg13g2_buf_16``
     - 176.8 1192.6 812.3 2024.6
     - 513
     - 1
   * - 6
     - ``_001219_``
     - ``sg13g2_slgcp_1`` (``u_win_asm.u_mux_gate``)
     - 813.8 1399.2 873.2 1401.8
     - 62
     - 2
   * - 6
     - ``clknet_leaf_13_clk``
     - ``sg13g2_buf_16``
     - 414.1 1490.9 1278.4 2020.5
     - 514
     - 0
   * - 7
     - ``clknet_0__001219_``
     - ``sg13g2_buf_8``
     - 709.1 1399.2 1078.0 1434.9
     - 110
     - 1
   * - 7
     - ``clknet_0__001220_``
     - ``sg13g2_buf_8``
     - 854.6 1052.4 1535.3 1457.6
     - 254
     - 0
   * - 8
     - ``clknet_0__001222_``
     - ``sg13g2_buf_8``
     - 896.2 1029.7 1056.9 1193.0
     - 10
     - 0
   * - 8
     - ``clknet_0__001233_``
     - ``sg13g2_buf_8``
     - 800.2 1944.4 1637.3 2062.4
     - 125
     - 1
   * - 8
     - ``clknet_2_0_0__001219_``
     - ``sg13g2_buf_16``
     - 511.3 935.6 775.3 1445.8
     - 301
     - 0
   * - 8
     - ``clknet_2_0__f__001220_``
     - ``sg13g2_buf_16``
     - 484.1 984.3 1189.7 1193.0
     - 9
     - 0
   * - 8
     - ``clknet_2_1_0__001219_``
     - ``sg13g2_buf_16``
     - 847.8 1241.4 1138.2 1510.5
     - 323
     - 2
   * - 8
     - ``clknet_7_1_0_clk``
     - ``sg13g2_buf_16``
     - 830.0 1948.6 1425.9 2175.8
     - 194
     - 2
   * - 9
     - ``clknet_2_0__f__001233_``
     - ``sg13g2_buf_8``
     - 758.7 1967.1 842.5 2160.7
     - 261
     - 6
   * - 9
     - ``clknet_3_3__f__001219_``
     - ``sg13g2_buf_8``
     - 665.6 1422.8 805.7 1445.8
     - 14
     - 1
   * - 9
     - ``clknet_3_4__f__001219_``
     - ``sg13g2_buf_8``
     - 806.2 1422.8 861.9 1604.6
     - 304
     - 8
   * - 9
     - ``clknet_3_5__f__001219_``
     - ``sg13g2_buf_16``
     - 837.4 973.4 1059.2 1423.2
     - 305
     - 3
   * - 9
     - ``clknet_3_7__f__001219_``
     - ``sg13g2_buf_8``
     - 1138.8 1184.7 1174.8 1419.8
     - 206
     - 0
   * - 9
     - ``clknet_8_1__f_clk``
     - ``sg13g2_buf_8``
     - 811.5 1974.6 887.3 2100.2
     - 251
     - 7
   * - 9
     - ``clknet_8_2__f_clk``
     - ``sg13g2_buf_4``
     - 836.5 2137.6 859.0 2209.4
     - 98
     - 5

``route.odb`` has the same list less ``clknet_3_1__f_clk``, which there passes 9.5 um from the keep-out instead, so
the ECO's trunk rounds added that one net to the street. The other lengths differ by a few um at most, apart from
``clknet_2_0_0__001219_`` (229 um before the ECO) and ``clknet_leaf_4_clk`` (545 um). Run 07's ``route.log`` records
that the global router dropped the double-spacing rule on 84 trunk nets to relieve congestion. Those include 17 of the
21 street nets above (all but ``_001219_``, ``clknet_2_0__f__001233_``, ``clknet_8_1__f_clk`` and
``clknet_8_2__f_clk``) and 17 of the 28 ring nets below.

Trunk nets near the keep-out
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In ``final.odb`` 28 trunk nets of ``clk`` have wire within 20 um of the keep-out, 15 of them within 5 um. The gap is
the smallest distance from a wire centre line or via to the keep-out edge.

.. list-table:: Trunk nets within 20 um of the keep-out, run 07 ``final.odb``
   :header-rows: 1

   * - Level
     - Net
     - Driver
     - Box (um)
     - Gap (um)
   * - 2
     - ``clknet_1_0__f_clk``
     - ``sg13g2_buf_16``
     - 1033.6 799.5 2149.4 1212.8
     - 17.6
   * - 3
     - ``clknet_2_1__f_clk``
     - ``sg13g2_buf_16``
     - 1738.7 742.4 1924.8 800.8
     - 1.0
   * - 4
     - ``_001163_``
     - ``sg13g2_slgcp_1`` (lane 0 gate)
     - 1900.5 858.7 1912.0 861.2
     - 11.0
   * - 4
     - ``clknet_leaf_2_clk``
     - ``sg13g2_buf_16``
     - 1588.0 519.8 2075.9 1332.6
     - 0.9
   * - 4
     - ``clknet_leaf_3_clk``
     - ``sg13g2_buf_16``
     - 1583.8 149.3 2494.3 981.2
     - 5.7
   * - 5
     - ``_001155_``
     - ``sg13g2_slgcp_1`` (lane 8 gate)
     - 1584.1 976.7 1586.1 982.2
     - 3.9
   * - 5
     - ``clknet_0__001163_``
     - ``sg13g2_buf_16``
     - 1244.7 424.9 2443.3 1276.1
     - 2.2
   * - 5
     - ``clknet_leaf_5_clk``
     - ``sg13g2_buf_16``
     - 1214.7 345.9 1662.4 742.9
     - 2.5
   * - 5
     - ``clknet_leaf_8_clk``
     - ``sg13g2_buf_16``
     - 1428.3 602.8 1902.4 1412.2
     - 8.1
   * - 6
     - ``_001159_``
     - ``sg13g2_slgcp_1`` (lane 4 gate)
     - 1660.5 739.0 1664.3 744.1
     - 3.4
   * - 6
     - ``_001160_``
     - ``sg13g2_slgcp_1`` (lane 5 gate)
     - 1900.5 813.3 1904.3 822.5
     - 11.0
   * - 6
     - ``clknet_0__001155_``
     - ``sg13g2_buf_8``
     - 1182.4 973.4 2035.8 1075.4
     - 0.7
   * - 6
     - ``clknet_0__001158_``
     - ``sg13g2_buf_8``
     - 1020.6 780.2 1934.0 1188.8
     - 0.7
   * - 6
     - ``clknet_0__001161_``
     - ``sg13g2_buf_8``
     - 1529.0 1041.4 2314.2 1495.4
     - 0.7
   * - 7
     - ``clknet_0__001159_``
     - ``sg13g2_buf_16``
     - 1190.0 610.5 2044.4 946.9
     - 7.2
   * - 7
     - ``clknet_0__001160_``
     - ``sg13g2_buf_16``
     - 1059.5 633.2 2371.3 939.3
     - 2.5
   * - 7
     - ``clknet_0__001162_``
     - ``sg13g2_buf_16``
     - 960.6 875.1 2093.7 1238.3
     - 12.5
   * - 8
     - ``clknet_2_1__f__001160_``
     - ``sg13g2_buf_16``
     - 1170.8 572.7 2269.5 996.4
     - 2.5
   * - 8
     - ``clknet_2_1__f__001162_``
     - ``sg13g2_buf_8``
     - 1056.3 875.1 1996.6 1291.3
     - 8.7
   * - 8
     - ``clknet_3_1__f__001155_``
     - ``sg13g2_buf_16``
     - 832.1 761.7 2257.7 1147.6
     - 1.1
   * - 8
     - ``clknet_3_2__f__001161_``
     - ``sg13g2_buf_16``
     - 1193.6 863.3 2402.7 1646.6
     - 4.4
   * - 8
     - ``clknet_leaf_49_clk``
     - ``sg13g2_buf_16``
     - 1539.5 999.4 1709.4 1639.0
     - 8.7
   * - 9
     - ``clknet_2_0__f__001101_``
     - ``sg13g2_buf_8``
     - 1908.3 1064.1 1975.8 1193.0
     - 19.2
   * - 9
     - ``clknet_2_0__f__001103_``
     - ``sg13g2_buf_8``
     - 1909.0 1044.8 2118.2 1208.1
     - 19.6
   * - 9
     - ``clknet_2_1__f__001221_``
     - ``sg13g2_buf_8``
     - 1553.6 1041.4 1681.7 1238.4
     - 4.5
   * - 9
     - ``clknet_2_1__f__001222_``
     - ``sg13g2_buf_16``
     - 1046.2 984.3 1206.4 1431.1
     - 1.0
   * - 9
     - ``clknet_3_6__f__001156_``
     - ``sg13g2_buf_8``
     - 1752.3 659.2 1839.2 739.4
     - 5.9
   * - 9
     - ``clknet_8_15__f_clk``
     - ``sg13g2_buf_8``
     - 1435.5 969.2 1577.8 1011.5
     - 12.5

``route.odb`` has these 28 and ``clknet_3_1__f_clk`` (9.5 um). Many of the boxes span the keep-out, so those nets
pass it along one of its edges. The net from the ``clk`` port and the level 1 net stay 546.9 and 23.8 um away.

Global route resources
~~~~~~~~~~~~~~~~~~~~~~

The global route was repeated on run 07's ``cts.odb`` with the settings of ``flow/route.tcl`` at commit 8707300
(padding, clock padding, layer range, trunk rule and per-net layer hold, layer adjustments). It wrote a
``route.guide`` equal byte for byte to run 07's, so the figures are those of run 07's route. Capacity and usage per
7.2 um gcell were read from the database's gcell grid after the route. The grid gives each layer's raw track capacity,
and its usage includes everything that is blocked (macros, keep-out, grid, reserved strips and the layer adjustment).
The blocked part was taken from a second global route with the same settings and no signal nets. Free capacity is
capacity less blockage, and demand is usage less blockage. Both are in tracks, summed over gcells.

Because the die is overfull, the global router lets Metal4 wires run closer than the 0.48 um track pitch as a last
resort. Run 07's route therefore counts 17 or 18 Metal4 tracks per gcell where the track grid has 15, and the Metal4
blockage of the first route is the empty route's blockage scaled by 17/15 or 18/15. The Metal4 demand figures are
estimates for that reason. A third route held to the track grid was made for comparison. It is a different route,
and its figures are given only for the street. Metal3 and Metal5 keep 17 tracks per gcell in every route, so their
figures are exact.

.. list-table:: Whole die, run 07's global route
   :header-rows: 1

   * - Layer
     - Free capacity
     - Demand
     - Demand / free
     - Gcells over capacity
   * - Metal3
     - 1,180,367
     - 406,811
     - 34%
     - 501
   * - Metal4 (estimate)
     - 1,023,416
     - 241,014
     - 24%
     - 1,240
   * - Metal5
     - 1,037,108
     - 294,405
     - 28%
     - 385

The Metal5 figure agrees with the 1,033,957 that the layout chapter (section ECO) gives, within 0.3%.

Street
^^^^^^

The street is covered by the twelve gcell columns from x 792 to 878.4 um. The banks take part of the outer two.
Across the street Metal4 has 114 free tracks on the track grid (15 per gcell less the grid's via stacks, the
adjustment and the bank edges), or 132 in run 07's route. Metal4 is the only vertical layer through the street.

.. list-table:: Street Metal4, vertical tracks across the street per gcell row, run 07's global route
   :header-rows: 1

   * - Section
     - Rows
     - Free per row
     - Demand per row, mean and peak
     - Rows over
     - Gcells over
     - Demand / free
     - Peak per row, route held to the track grid (free 114)
   * - Beside the upper window buffer (y 1058.4 to 1177.2)
     - 17
     - 132
     - 148, 151
     - 17
     - 180 of 204
     - 112%
     - 133
   * - Channel A
     - 4
     - 132
     - 135, 143
     - 2
     - 19 of 48
     - 100%
     - 130
   * - Banks 0 and 1
     - 27
     - 132
     - 145, 150
     - 27
     - 269 of 324
     - 110%
     - 133
   * - Channel B
     - 16
     - 132
     - 103, 151
     - 1
     - 26 of 192
     - 75%
     - 132
   * - Banks 2 and 3
     - 27
     - 132
     - 130, 151
     - 12
     - 169 of 324
     - 98%
     - 132
   * - Channel C
     - 2
     - 132
     - 120, 123
     - 0
     - 5 of 24
     - 89%
     - 110
   * - Banks 4 and 5
     - 27
     - 132
     - 129, 132
     - 0
     - 108 of 324
     - 97%
     - 121
   * - Channel D
     - 16
     - 132
     - 60, 121
     - 0
     - 2 of 192
     - 44%
     - 101
   * - Banks 6 and 7
     - 27
     - 132
     - 45, 62
     - 0
     - 2 of 324
     - 34%
     - 73
   * - Above the window buffer (y 1177.2 to 2225)
     - 146
     - 132
     - 106, 151
     - 42
     - 600 of 1,752
     - 80%
     - 133

Held to the track grid, 82 of the 146 rows above the window buffer are over their 114 tracks. From beside the window
buffer up to banks 4 and 5 the street's Metal4 is at or over capacity in most rows. From channel D upward it has about
10 to 70 free tracks per row.

.. list-table:: Street Metal5 (horizontal), run 07's global route
   :header-rows: 1

   * - Section
     - Free capacity
     - Demand
     - Demand / free
     - Gcells over
   * - Channel A
     - 422
     - 262
     - 62%
     - 5
   * - Banks 0 and 1
     - 2,784
     - 666
     - 24%
     - 3
   * - Channel B
     - 1,642
     - 1,357
     - 83%
     - 40
   * - Banks 2 and 3
     - 2,788
     - 467
     - 17%
     - 1
   * - Channel C
     - 216
     - 46
     - 21%
     - 0
   * - Banks 4 and 5
     - 2,767
     - 147
     - 5%
     - 0
   * - Channel D
     - 1,656
     - 447
     - 27%
     - 0
   * - Banks 6 and 7
     - 2,774
     - 177
     - 6%
     - 0

Metal5 over the banks has about 10 free tracks per gcell (17 less the reserved third and the straps). It carries
little in the street, except in channel B.

The nets that use the street's Metal4 were counted from run 07's ``route.guide`` (a Metal4 guide overlapping the
street above the window buffer) and from ``final.odb`` (a routed Metal4 wire there). Each net is placed in the first
class that fits. A channel pin is a pin whose centre lies in one of the channels A to D between x 10 and 1659 um.

.. list-table:: Nets on the street's Metal4, run 07
   :header-rows: 1

   * - Class
     - Nets, ``route.guide``
     - Nets, ``final.odb``
     - Routed length, ``final.odb`` (um)
   * - Clock trunk nets
     - 19
     - 21
     - 4,100
   * - Other clock nets (leaf)
     - 4
     - 8
     - 142
   * - Bank fill data (a bank ``A_DIN`` pin)
     - 18
     - 17
     - 1,564
   * - Bank read data (a bank ``A_DOUT`` pin)
     - 1
     - 1
     - 7
   * - Other nets with a pin in a cache channel
     - 859
     - 920
     - 91,371
   * - Nets with pins in the street only
     - 334
     - 305
     - 12,795
   * - Other nets
     - 2
     - 0
     - 0
   * - Total
     - 1,237
     - 1,272
     - 109,978

The channel nets are mostly the assembler's data between the channels: ``u_win_asm.bank_data`` between channels B
and D (114 nets in the guides), ``u_win_asm.rotate_slots`` between channels A and B (103) and within B (98), unnamed
nets between B and D (73), C and D (41) and B and C (32), and ``u_ref_fetch.u_reader.fill_data`` in channel D (25).
Clock nets take 4.2 mm of the 110 mm of routed Metal4 in the street (3.9%).

Cache channels
^^^^^^^^^^^^^^

Along a channel the horizontal layers are Metal3 and Metal5, since the banks block Metal1 to Metal4 on both sides.
The rows are the gcell rows whose centres lie in the channel, and the cross-section is the sum of one gcell column
over those rows. The west and east parts are the two bank columns, and the street part is x 794.5 to 874.6 um.

.. list-table:: Channels, horizontal tracks across the channel per gcell column, run 07's global route
   :header-rows: 1

   * - Channel and part
     - Metal5 free
     - Metal5 demand, mean and peak
     - Metal5 gcells over
     - Metal3 free
     - Metal3 demand, mean and peak
     - Metal3 gcells over
   * - A west
     - 36
     - 22, 44
     - 24
     - 43
     - 33, 56
     - 41
   * - A street
     - 30
     - 21, 34
     - 5
     - 43
     - 41, 63
     - 8
   * - A east
     - 36
     - 12, 34
     - 0
     - 43
     - 19, 34
     - 0
   * - B west
     - 122
     - 72, 167
     - 174
     - 210
     - 144, 263
     - 267
   * - B street
     - 121
     - 114, 138
     - 40
     - 210
     - 200, 250
     - 39
   * - B east
     - 122
     - 74, 130
     - 6
     - 210
     - 156, 220
     - 40
   * - C west
     - 16
     - 1, 5
     - 0
     - 27
     - 9, 19
     - 0
   * - C street
     - 16
     - 4, 6
     - 0
     - 27
     - 11, 16
     - 0
   * - C east
     - 16
     - 14, 22
     - 14
     - 27
     - 23, 32
     - 20
   * - D west
     - 124
     - 23, 67
     - 0
     - 210
     - 83, 155
     - 0
   * - D street
     - 121
     - 36, 58
     - 0
     - 210
     - 109, 144
     - 0
   * - D east
     - 124
     - 75, 139
     - 10
     - 210
     - 142, 218
     - 24

Channel B is the fullest: its west half peaks at 167 Metal5 and 263 Metal3 tracks against 122 and 210 near x 716 to
774 um, and the street part runs at 83% (Metal5) and 92% (Metal3) of its room. Channel D has room in its west half
and is full only near the assembler (x 1652 um). Channel C is short of room at its east end, and channel A at the
street and west of it.

.. list-table:: Channels, Metal4 over the whole channel (estimate), run 07's global route
   :header-rows: 1

   * - Channel
     - Free, west / street / east
     - Demand, west / street / east
     - Gcells over
   * - A
     - 4,073 / 513 / 4,089
     - 273 / 512 / 138
     - 34
   * - B
     - 19,366 / 2,091 / 19,381
     - 3,388 / 1,568 / 2,925
     - 40
   * - C
     - 2,788 / 256 / 2,790
     - 40 / 224 / 115
     - 6
   * - D
     - 20,695 / 2,091 / 20,710
     - 905 / 904 / 2,587
     - 2

Metal4 in the channels is used little (1% to 17%) outside the street.

Keep-out ring
^^^^^^^^^^^^^

The ring is the 20 um band around the keep-out, in gcells whose centres lie outside the keep-out. The north and
south sides include the corners. Along a side, the free tracks are counted across the band (three gcells).

.. list-table:: Ring around the keep-out, run 07's global route (Metal4 an estimate)
   :header-rows: 1

   * - Side
     - Layer along the side
     - Free across the band, least
     - Demand across, peak
     - Metal4 demand / free
     - Metal5 demand / free
     - Gcells over (Metal4, Metal5)
   * - North
     - Metal5
     - 21
     - 26
     - 13%
     - 40%
     - 0, 10
   * - South
     - Metal5
     - 15
     - 17
     - 14%
     - 64%
     - 1, 0
   * - West
     - Metal4
     - 0
     - 29
     - 50%
     - 14%
     - 4, 2
   * - East
     - Metal4
     - 36
     - 30
     - 67%
     - 8%
     - 1, 0

The ring is not over capacity as a whole, but the reserved strips leave Metal5 15 to 21 free tracks along the north
and south sides. The west side's band has no free Metal4 track only at its north end (y 1051 to 1066 um), where the
upper window buffer reaches x 1659 um.

Flow timing against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On run 07's layout (``eco.odb``, the same as ``final.odb``) the ECO stage reported a worst setup
slack of +0.315 ns at the slow corner and a worst hold slack of +0.103 ns at the fast corner (its
log). Sign-off timed the same layout in mode ``func`` at -0.111 ns and +0.040 ns (its timing
tables for ``slow_1p08V_125C`` and ``fast_1p32V_m40C``). Both read the same SDC, Liberty views and 5% derates, so the derates
were not the cause. The ECO stage's last SPEF was extracted after the trunk rounds, so it was not
older than the layout either.

Cause
^^^^^

When the flow's timer read sign-off's own SPEF files, one per corner, it gave -0.112 ns and
+0.040 ns, and the 20 worst setup and 20 worst hold endpoints agreed within 3 ps once the SDC had
been read again (see below). The difference therefore came from the parasitics, in three parts:

* Corner scaling. Sign-off extracts once with the kit's rules and writes each corner's file with
  its capacitance scaled through the header (``*C_UNIT 1.12 PF`` in ``slow_1p08V_125C.spef``,
  ``0.88 PF`` in ``fast_1p32V_m40C.spef``), with the resistance left nominal. The flow read one
  unscaled file for both corners. This accounts for about 0.30 ns of the setup difference.
* Via resistance. The platform's ``setRC.tcl`` sets the via layers to 2 ohm per cut (Via1 to Via4),
  a tenth of the technology LEF's 20 ohm, and the database keeps that value. The flow's extraction
  took it, while sign-off sets the LEF's values before extracting
  (its extraction script for each corner). With the LEF's values the summed net resistance rose from
  0.24 to 0.996 times sign-off's. The low via resistance made setup about 0.10 ns and hold
  about 0.07 ns optimistic. Together with the corner scaling it moved the worst setup slack by
  0.53 ns.
* Reference register of the port delays. The SDC takes its port delays from the register nearest
  the mean clock arrival when it is read. The flow read it at ``load_design``, before any
  extraction, and chose a register whose extracted latency is about 0.1 ns off sign-off's choice.
  Paths from ``m_axi_rdata`` and ``m_axi_rvalid`` into ``u_r_skid`` read 101 ps optimistic for that
  reason alone.

Fix
^^^

``flow/final_timing.tcl`` runs after ``save_stage``. Every stage now takes the technology LEF's via
resistances when it loads the design. The last timing extracts once with the platform's rules, and writes ``STAGE.spef`` and one copy per
corner with the capacitance scaled by 1.12 (slow) and 0.88 (fast). It reads each copy with
``read_spef -corner``, reads the SDC again on the extracted tree and then the SPEF files again.
On run 07's layout it takes 21 s, 9 s of which is extraction.

.. list-table:: Worst slack on run 07's eco.odb (ns)
   :header-rows: 1

   * - Parasitics in the flow's timer
     - Setup, slow
     - Hold, fast
   * - One unscaled SPEF, platform via resistance (run 07 as built)
     - +0.315
     - +0.103
   * - Corner scaling only
     - +0.013
     - +0.110
   * - LEF via resistance only
     - +0.212
     - +0.027
   * - Both (``flow/final_timing.tcl``)
     - -0.214
     - +0.039
   * - Sign-off's SPEF files, SDC read again
     - -0.112
     - +0.040
   * - Sign-off
     - -0.111
     - +0.040

Remaining difference
^^^^^^^^^^^^^^^^^^^^

Hold now agrees within 3 ps on every one of the 20 endpoints. Setup still reads 27 to 109 ps
below sign-off (mean 76 ps, 104 ps on the worst endpoint), so the 30 ps target is not met for
setup. Its source is the flow's extractor. With the same rules and via resistances it gives 3.2%
more capacitance on data nets and 5.5% more on clock nets than sign-off's extractor (about
0.08 fF more per pin plus 1%), while the resistance agrees within 0.5%. The worst paths end on
SRAM address pins through weak cells driving large loads (``_119556_``, an ``a21oi_1`` driving
0.105 pF with a 1.36 ns slew), which magnify that excess. Sign-off's clock-net parasitics alone
close about 20 ps of it, and the data nets account for the rest. Until the extractors agree, the
flow's final setup slack at the slow corner must be read as up to 0.11 ns below sign-off's, which
errs on the safe side. Hold at the fast corner needs no allowance.

A shallower context (``extract_parasitics -context_depth 1``) brought the worst setup slack to
-0.137 ns and the 20 endpoints to within 40 ps. That setting follows no sign-off setting and was
fitted to this one layout only, so it is not used.

.. list-table::
   :header-rows: 1

   * - Check
     - Endpoint
     - Sign-off (ns)
     - Flow (ns)
     - Difference (ps)
   * - setup, slow
     - ``u_win_asm.g_bank[2].u_sram.g_512.u_macro/A_ADDR[4]``
     - -0.111
     - -0.214
     - -104
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[115]$_DFFE_PP_/D``
     - -0.063
     - -0.171
     - -108
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[113]$_DFFE_PP_/D``
     - -0.024
     - -0.131
     - -107
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[114]$_DFFE_PP_/D``
     - -0.020
     - -0.128
     - -108
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[120]$_DFFE_PP_/D``
     - 0.032
     - -0.066
     - -98
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[128]$_DFFE_PP_/D``
     - 0.071
     - -0.023
     - -94
   * - setup, slow
     - ``u_r_skid.skid_data[51]$_DFFE_PP0P_/D``
     - 0.088
     - 0.048
     - -40
   * - setup, slow
     - ``u_r_skid.skid_data[5]$_DFFE_PP0P_/D``
     - 0.118
     - 0.078
     - -40
   * - setup, slow
     - ``u_r_skid.out_data[51]$_DFFE_PP0P_/D``
     - 0.148
     - 0.116
     - -33
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[117]$_DFFE_PP_/D``
     - 0.151
     - 0.052
     - -99
   * - setup, slow
     - ``u_win_asm.g_bank[0].u_sram.g_512.u_macro/A_ADDR[8]``
     - 0.163
     - 0.054
     - -109
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[116]$_DFFE_PP_/D``
     - 0.172
     - 0.067
     - -105
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[119]$_DFFE_PP_/D``
     - 0.181
     - 0.076
     - -105
   * - setup, slow
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[118]$_DFFE_PP_/D``
     - 0.184
     - 0.082
     - -102
   * - setup, slow
     - ``u_r_skid.out_data[5]$_DFFE_PP0P_/D``
     - 0.194
     - 0.162
     - -33
   * - setup, slow
     - ``u_win_asm.g_bank[0].u_sram.g_512.u_macro/A_ADDR[4]``
     - 0.226
     - 0.125
     - -100
   * - setup, slow
     - ``u_r_skid.skid_data[110]$_DFFE_PP0P_/D``
     - 0.231
     - 0.204
     - -27
   * - setup, slow
     - ``u_r_skid.out_data[61]$_DFFE_PP0P_/D``
     - 0.233
     - 0.198
     - -35
   * - setup, slow
     - ``u_r_skid.out_data[4]$_DFFE_PP0P_/D``
     - 0.236
     - 0.198
     - -38
   * - setup, slow
     - ``u_r_skid.out_data[2]$_DFFE_PP0P_/D``
     - 0.240
     - 0.206
     - -35
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[31]$_DFFE_PP_/SCD``
     - 0.040
     - 0.039
     - -1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[5].stored_win[87]$_DFFE_PP_/SCD``
     - 0.040
     - 0.041
     - +1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[70]$_DFFE_PP_/SCD``
     - 0.040
     - 0.041
     - +1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[83]$_DFFE_PP_/SCD``
     - 0.040
     - 0.040
     - -0
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[5].stored_win[18]$_DFFE_PP_/SCD``
     - 0.041
     - 0.042
     - +1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[100]$_DFFE_PP_/SCD``
     - 0.042
     - 0.041
     - -0
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[5].stored_win[36]$_DFFE_PP_/SCD``
     - 0.043
     - 0.044
     - +1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[2].stored_resolved[0]$_DFF_PP0_/SCD``
     - 0.043
     - 0.044
     - +2
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[89]$_DFFE_PP_/SCD``
     - 0.043
     - 0.043
     - +0
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[44]$_DFFE_PP_/SCD``
     - 0.043
     - 0.044
     - +1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[37]$_DFFE_PP_/SCD``
     - 0.043
     - 0.043
     - -1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[5].stored_win[43]$_DFFE_PP_/SCD``
     - 0.044
     - 0.045
     - +1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[5].stored_win[46]$_DFFE_PP_/SCD``
     - 0.045
     - 0.047
     - +2
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[107]$_DFFE_PP_/SCD``
     - 0.045
     - 0.045
     - +0
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[74]$_DFFE_PP_/SCD``
     - 0.045
     - 0.046
     - +1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[31]$_DFFE_PP_/SCD``
     - 0.045
     - 0.045
     - -0
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[3].stored_win[42]$_DFFE_PP_/SCD``
     - 0.046
     - 0.047
     - +1
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[3].stored_win[49]$_DFFE_PP_/SCD``
     - 0.046
     - 0.049
     - +2
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[5].stored_win[91]$_DFFE_PP_/SCD``
     - 0.047
     - 0.049
     - +2
   * - hold, fast
     - ``u_ref_fetch.u_win_queue.g_slot[5].stored_resolved[1]$_DFF_PP0_/SCD``
     - 0.047
     - 0.047
     - +0


Not checked
^^^^^^^^^^^

These figures came from a session of its own on run 07's ``eco.odb``; the stages of run 08 run the
same steps, and run 08's comparison is given below. The shift mode, the typical corner, and hold
at the slow corner were not compared. At the slow corner, hold reads 0.290 ns against sign-off's
0.334 ns, probably because one session holds both corners and the reference register is chosen
for both.

Trials
------

Each trial started from the synthesized netlist of run 07 (the RTL is frozen) and ran the flow to the route stage at
least; the figures are the flow's own, marked as estimates where they come from the tree builder or from placement
parasitics. Clock shapes and reserved-track shapes are the rule report on the route stage's DEF (before the ECO
stage, which mends the reserved-track shapes). Setup and hold after routing come from the flow's last timing
(``flow/final_timing.tcl``), which reads slow setup up to 0.11 ns below sign-off's.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register arrivals after the tree (placement estimate, slow)
     - Clock shapes after routing
     - Reserved-track shapes after routing
     - Setup, hold after routing
   * - 07 (run 07)
     - the tool's default tree
     - 2.05 to 2.29 ns (1st percentile to last)
     - 38
     - 0
     - 
   * - 08a
     - regions, hubs and region roots fixed by script; SRAM leaves fed from the region's nets
     - 1.51 to 1.89 ns, region means 1.67 to 1.79 ns
     - 180 (159 at the gate cluster near x 2,700 um, y 1,250 um)
     - 11
     - -2.234, +0.040 ns
   * - 08b
     - 08a with the street widened to 104 um and the LEF's via resistance
     - 1.46 to 2.15 ns, means 1.68 to 2.07 ns
     - 432 (341 in the keep-out's ring)
     - 22
     - -1.088, -0.138 ns
   * - 08c
     - 08b with the region roots left to the tree builder
     - 1.53 to 1.97 ns, means 1.75 to 1.90 ns; an SRAM offset of 0.32 ns
     - stopped after the tree
     -
     -
   * - 08d
     - 08c with an SRAM branch per region and the tree builder's cells kept out of the street and the keep-out's
       clearance
     - 1.49 to 1.99 ns, means 1.66 to 1.86 ns
     - stopped in routing, once 08b had ruled out the wider street
     -
     -
   * - 08e
     - 08d at the 80 um street, with a tree of buffers alone
     - 1.66 to 2.13 ns, means 1.85 to 2.08 ns
     - 37 (none away from a pin, none in the ring)
     - 0
     - -0.257, +0.039 ns; after the ECO stage +0.275, +0.053 ns
   * - 08f (run 08's flow)
     - 08e with the two channel roots and the banks' SRAM roots fixed at the channels' east mouths
     - 1.59 to 1.93 ns, means 1.81 to 1.89 ns
     - 34 (none away from a pin, none in the ring)
     - 30
     - -0.463, +0.059 ns

08a kept the street and the keep-out's ring clear, but the tree builder chose inverters for the gated trees below
the fixed roots, and at the dense group of output-sequencer clock gates near x 2,700 um their small pins took Metal2
and Metal3 landings (159 shapes there). The tree is built of buffers alone from 08e on. 08a's fixed roots also left
the regions 0.36 ns apart at the builder's own estimate (skew 359 ps, 104 ps for run 07's default tree); from 08c on
the six roots away from the cache are left to the builder, which moves and sizes them to balance the regions.

08b widened the street to 104 um, which the count of 133 Metal4 tracks against 114 called for. The placer filled the
wider street with more of the assembler's cells, so its vertical overflow only fell from 4,981 to 4,581 tracks, and
the east window-buffer SRAM, moved 24 um east with its column, overhung the keep-out by 93 um. The 13 um gap between
them then carried the clock nets that pass north of the keep-out, with 341 clock shapes in the ring. The street was
returned to 80 um.

08c showed that the SRAM feed search could leave a window-buffer SRAM with an offset of 0.32 ns, below the plan's
0.4 ns, once the tree builder had filled the region root's net. From 08d each region's SRAMs hang on an SRAM root
that its hub drives beside the region root. In 08e the tree builder moved the lower channel root into channel C at
the street's edge, and the banks' SRAM roots stood at the leaves' mean place beside the street, which drew the north
hub's net 401 um up the street. 08f fixes both at the channels' east mouths; no net above the region roots then
enters the street.

The clock shapes left in 08e and 08f are all landings at a pin that reach beyond the via's minimum-area landing
(rule report, "beyond its landing"), most of them at the dense group of clock gates near x 2,700 um, y 1,250 um. None
is a jog of a trunk net away from its pins.


Run 08
------

Run 08 is a fresh clone of commit 7253363, standing beside the specification's lock, with an empty ``build/``, taken
by ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` with an empty home folder. Its first sign-off start was stopped
after two minutes, because the clone's pending list still held run 07's setup row, under which nothing fails on this
layout (trial 08f had shown it), and sign-off fails such a row. The clone was moved on to commit aac44c5 (the pending
list, documents, and a refactor of the views script whose slow SPEF and Liberty of run 07's layout came out the same),
and ``make signoff`` was run again on the same build: the flow's stages were up to date by their input sums and were
not run again, the hand-off views were written again, and sign-off and the own checks ran once.

The layout equals trial 08f's to the byte up to the route stage (same DEF sums at 6 and 8 threads), and its ECO stage
gave the same counts.

The flow
~~~~~~~~

::

    clock structure: 0 region roots in the street or the keep-out's clearance
    eco: round 1, setup 14, hold 0, slew 57, capacitance 32, antenna nets 0, router violations 0
    eco: 1 router violations, 2 nets routed again
    eco: round 2, setup 0, hold 0, slew 1, capacitance 0, antenna nets 0, router violations 0
    reserved eco: round 1, 18 trunk shapes within double spacing of a reserved strip
    reserved eco: 0 trunk shapes left within double spacing of a reserved strip
    timing slow setup: worst 0.076 ns, total 0.00 ns
    timing fast hold: worst 0.098 ns, total 0.00 ns

The flow's last timing reads setup at the slow corner 0.074 ns (+0.076 against +0.150 ns) below sign-off's, within the 0.11 ns that run 07's
comparison gave, and hold at the fast corner within 1 ps (+0.098 against +0.099 ns).

Sign-off
~~~~~~~~

Sign-off ended in **SIGNOFF PASS**: 29 checks passed, and frozen, rebuilt, levels, faults and record had nothing to
judge. The lock check compared the limits with the specification's lock and passed. The own checks then passed except
the rule report (below): current density (worst 14.2% of the limit), scan flush (16 chains, 15,163 flops), the
four-state reset check, utilization (54.88% at the floorplan) and the abstract check.

::

    PASS  electrical   19 of 19 items passed, 535 s
    PASS  slack        39 of 39 items passed, 546 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  lvs          11 of 11 items passed, 2601 s
    figures: ... power_mw=105.71 period_ns=7.8125 setup_slack_ns=0.15036 hold_slack_ns=0.099304 ...
    SIGNOFF PASS vp8_inter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst three setup paths at the slow corner and hold paths at the fast corner, functional mode (sign-off's timing
reports):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - Startpoint
     - Endpoint
   * - setup, slow
     - +0.150 ns
     - ``u_ref_fetch.u_lookup.free[7]``
     - ``u_ref_fetch.u_lookup.pins[103]``
   * - setup, slow
     - +0.212 ns
     - ``u_ref_fetch.u_lookup.free[7]``
     - ``u_ref_fetch.u_lookup.pins[155]``
   * - setup, slow
     - +0.221 ns
     - ``u_ref_fetch.u_lookup.free[7]``
     - ``u_ref_fetch.u_lookup.pins[102]``
   * - hold, fast
     - +0.099 ns
     - ``u_ref_fetch.u_win_queue.g_slot[1].stored_win[42]``
     - ``u_win_asm.bank_data[123]``
   * - hold, fast
     - +0.105 ns
     - ``u_win_asm.read_need[6]``
     - ``u_win_asm.bank_data[223]``
   * - hold, fast
     - +0.112 ns
     - ``u_ref_fetch.u_win_queue.g_slot[1].stored_win[40]``
     - ``u_win_asm.bank_data[119]``

Run 07's failing paths (``u_win_asm.mid_window`` into bank 2's address, and into the window queue's slot 0) are no
longer among the worst. The release bars were run afterwards on the same build, into a folder of their own:
``signoff run signoff/vp8_inter.toml --release`` ended in **SIGNOFF PASS**, 30 checks passed (the record check
compared the run's figures with ``runs/signoff.csv``), frozen, rebuilt, levels and faults not applicable. Its DRC
check noted that the kit's extra rules and density are not run for a release of over 10,000 cells. Release 1.1 is cut
from this layout, with the rule-report row pending.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vp8_inter: 30 passed; not applicable: frozen, rebuilt, levels, faults

Rule report
~~~~~~~~~~~

::

    clock shapes on Metal1 to Metal3 outside pin access: 32
    padded cells with a neighbour within a site: 0
    Metal5 shapes too close to a reserved track: 0
    objects in the keep-out (1589.808 745.104) (1889.808 1045.104): 0
    clock shapes by cause and pin:
      6 beyond its landing, sg13g2_buf_8 X
      6 beyond its landing, sg13g2_buf_8 A
      5 beyond its landing, sg13g2_buf_2 A
      4 beyond its landing, sg13g2_buf_4 A
      4 beyond its landing, sg13g2_slgcp_1 GCLK
      3 beyond its landing, sg13g2_buf_16 A
      2 beyond its landing, sg13g2_buf_2 X
      1 beyond its landing, sg13g2_buf_4 X
      1 beyond its landing, sg13g2_slgcp_1 CLK
    rule report: FAIL, clock shapes 32, unpadded cells 0, reserved-track shapes 0, keep-out objects 0 (922 upper clock nets, 19 padded cell types)

Every one of the 32 is a landing at a clock tree cell's pin that reaches beyond the minimum-area landing of its via;
none is a trunk wire away from a pin, and none lies in the keep-out's ring or the street. The structure and two further
changes to it (08e's buffers-only tree, 08f's fixed channel roots) have been made, so the count stays in
``signoff/pending`` with this figure and cause.

Clock nets and the street
~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-nets`` on run 08's ``final.odb``: no net of levels 0 to 2 (the port's net, the trunk and the hub nets)
has wire in the street or within 20 um of the keep-out. Three level-3 nets (the channel roots and the banks' SRAM
roots) cross the street along channels B and D, as planned. Beside the banks, outside the channels, five trunk nets
have wire in the street, each with loads there: the lower channel region's first tree net (284 um) and four nets of
the assembler's gated trees (``u_mux_gate``, ``u_issue_gate``, ``u_read_gate``, 191 to 220 um), whose registers the
placer put in the street. Run 07 had 16 such nets, up to 471 um, among them trunk nets from the tree's upper levels.
Thirteen nets of levels 4 to 8 come within 20 um of the keep-out (28 in run 07), all of them nets of the gated trees of
filter lanes and of gates beside the keep-out, whose registers spread past it.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Sign-off figures at the slow corner unless named; street overflow from the route stage's global route
   :header-rows: 1

   * - Figure
     - Run 06 (release 1.0)
     - Run 07
     - Run 08
   * - Rule report clock shapes (restated reading)
     - 97
     - 20
     - 32
   * - Setup slack
     - +0.257 ns
     - -0.111 ns
     - +0.150 ns
   * - Hold slack (fast corner)
     - +0.089 ns
     - +0.040 ns
     - +0.099 ns
   * - Clock skew (sign-off)
     - 0.460 ns
     - 0.578 ns
     - 0.597 ns
   * - Clock latency (sign-off)
     - 2.070 ns
     - 2.104 ns
     - 1.815 ns
   * - Clock power
     - 15.20 mW
     - 15.19 mW
     - 14.12 mW
   * - Overflow entries of the route stage's congestion report, all / in the street (tracks over in the street)
     - 2,443 / 1,121 (5,013)
     - 2,797 / 1,139 (5,200)
     - 2,269 / 1,136 (4,674)
   * - Placed cells
     - 104,436
     - 105,667
     - 106,301

Clock insertion
~~~~~~~~~~~~~~~

From ``make clock-insertion`` on run 08's hand-off SPEF files, without the SDC's derates:

::

    clock slow clk flops 14745: min 1.484 mean 1.731 max 2.083 skew 0.599 ns
    clock slow clk srams 15: min 0.740 mean 0.905 max 1.015 skew 0.275 ns
    clock slow apb_clk flops 418: min 0.526 mean 0.535 max 0.548 skew 0.022 ns
    clock slow clk flops earliest 1.484 u_pred_path.u_desc_fifo.read_index[5]$_DFFE_PP0P_/CLK from clkbuf_leaf_17_clk_lanes_west22781
    clock slow clk flops latest 2.083 u_win_asm.bank_data[381]$_DFF_P_/CLK from clkbuf_leaf_7__001225_
    clock fast clk flops 14745: min 0.674 mean 0.780 max 1.032 skew 0.359 ns
    clock typical clk flops 14745: min 0.974 mean 1.128 max 1.427 skew 0.453 ns

The mean insertion delay at the slow corner fell from 1.96 ns (run 07) to 1.73 ns, within the plan's 2.0 ns. The
spread of the ``clk`` flops (0.60 ns) is over the plan's 0.40 ns budget: the latest registers are the assembler's
``bank_data`` flops behind a clock gate in the channel, and the earliest the window buffer's descriptor FIFO in the
lane field. The SRAM clocks arrive 0.72 to 0.99 ns before the register mean (0.905 against 1.731 ns on average).
This budget miss is open; sign-off's slack check passed with it, at every corner and in both modes.


Not measured
------------

The following were not measured:

- Metal4 blockage in run 07's route. It is the empty route's blockage scaled to 17 or 18 tracks, so the Metal4 demand
  is an estimate.
- The blockage of the empty route counts the cells' own pin shapes as it would with nets present. This was not
  checked, and it bears mainly on Metal1 and Metal2, which were not reported.
- Demand in the detailed route. The classes of street nets come from routed wire in ``final.odb``, but the routed
  tracks were not compared with the global route's capacity.
- Timing of the trunk nets. No parasitics were read.
