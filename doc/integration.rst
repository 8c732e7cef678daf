Integration notes
=================

``vp8_inter`` is delivered as a hardened block of 2899.68 x 2237.76 um on IHP SG13G2. Its signals use Metal1 to
Metal5, its power grid ends in vertical TopMetal1 straps that are its supply pins, and TopMetal2 is left to the chip.
``make handoff`` writes the views below into ``build/vp8_inter/handoff`` from the layout that the Makefile's
``RELEASE`` names: release 1.2, the landing ECO's layout (run 11, commit 7a216e7), unless it is set. It differs from
release 1.1's final layout (run 08, commit 7253363), which ``RELEASE=final`` gives, in the wiring of 45 clock nets
alone.
The figures in this chapter come from run 04, the layout of commit 0598ee1, unless a table says otherwise.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner and mode
     - Made from
   * - Layout
     - ``vp8_inter.gds``
     - all
     - the routed and filled layout merged with the cell and SRAM GDS
   * - Abstract
     - ``vp8_inter.lef``
     - all
     - the final layout, with its obstruction opened over the chip's clearances (see `Abstract`_)
   * - Netlist
     - ``vp8_inter.v``
     - all
     - the final layout without fill cells, SRAMs as instances of their macros
   * - Parasitics
     - ``vp8_inter_slow.spef``, ``vp8_inter_typical.spef``, ``vp8_inter_fast.spef``
     - slow with maximum, typical with nominal and fast with minimum RC
     - one extraction of the final layout, capacitance scaled for each corner (see `Parasitics and timing views`_)
   * - Timing model
     - ``vp8_inter_slow.lib``, ``vp8_inter_typical.lib``, ``vp8_inter_fast.lib``
     - slow (1.08 V, 125 C), typical (1.2 V, 25 C), fast (1.32 V, -40 C; SRAMs -55 C); functional mode
     - the corner's SPEF, the kit's cell and SRAM Liberty of that corner, and the functional SDC without its driving
       cells
   * - Constraints
     - ``vp8_inter.func.sdc``, ``vp8_inter.shift.sdc``
     - functional and scan shift
     - the committed SDC of the mode, resolved on the routed clock tree with the slow parasitics

Each timing model is written in a session with only its own corner loaded, because a session with several corners
gives the fast model the slow clock-to-output. The timing models leave out path exceptions given with ``-through`` or
``-to``, which can make them tighter than the block. Scan shift has constraints but no timing model.

The hand-off SDC holds plain constraints only. The committed SDC sources sign-off's port-budget helper, and the
written SDC carries the helper's result instead, as ``-reference_pin`` options on the port delays. ``make`` fails on
a written SDC that still sources a file or names an absolute path.

Requirements on the chip
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Requirement
   * - AXI reset
     - ``rst_n`` is the block's AXI interface reset (ARESETn). The chip resets the fabric's port to the block with the
       same signal, so reads issued before a core reset are dropped by the fabric and never return after it.
   * - Reset lengths
     - ``rst_n`` low for at least 16 ``clk`` cycles, ``apb_rst_n`` low for at least 4 ``apb_clk`` cycles, each
       asserted asynchronously. Both clocks run during a reset.
   * - Reference frames
     - A frame beat is offered on the header stream only when every reference frame it names is reconstructed,
       loop-filtered and visible at the AXI port.
   * - Reconstruction after a core reset
     - After ``rst_n`` alone the block discards header beats until the next frame beat. Reconstruction abandons the
       interrupted frame, including a partly received macroblock, and restarts at the next frame.
   * - Configuration
     - After a reset of both domains the BASE registers are written and committed before the first frame beat.
   * - Test mode
     - ``test_mode`` and ``scan_en`` are 0 in functional operation. In scan shift both clocks run at 25 MHz,
       ``test_mode`` is 1 and ``scan_en`` is 1.
   * - Clocks
     - The chip's clock trees allow for the block's insertion delay in `Clocks at the block's pins`_. ``clk`` and
       ``apb_clk`` are asynchronous to each other. The chip's clock wires reach both pins on Metal4 (see `Pins`_).
   * - Supply feed
     - The block's supply pins are its TopMetal1 straps, 5 um wide and running the full height of the die except over
       the keep-out. Each net has a strap every 50.4 um, and VDD and VSS alternate 25.2 um apart. The chip's TopMetal2
       straps cross them and feed the block at every crossing of the same net. The static drop figures assume
       TopMetal2 straps of each net every 100 um over the block, VDD at 25 um from the lower edge and VSS 50 um above
       each VDD strap.
   * - Reserved Metal5 tracks
     - Metal5 tracks with k mod 9 equal to 3, 4 or 5 (track 0 on the lower edge of the first row at y 7.56 um, 0.42 um
       pitch) are kept free of block shapes over the whole width, with spacing kept to a minimum-width wire on each of
       them. They are for the chip's feedthroughs and the monitor's sense wires. The chip places the block so that its
       Metal5 tracks continue these, and routes on them at minimum width.
   * - Keep-out
     - The 300 x 300 um square centred at 60% of the block's width and 40% of its height (x 1589.81 to 1889.81 um, y
       745.10 to 1045.10 um) holds nothing of the block on any layer. The block keeps the square widened to its grid
       free (x 1589.76 to 1890.24 um, y 745.08 to 1045.38 um), and the chip's process and temperature monitor stands
       in it.
   * - TopMetal2
     - The block uses no TopMetal2, and its abstract leaves the layer open.

Pins
----

Every signal pin lies on the die edge, 0.2 um wide and 0.72 um deep. The spans below are those of the pin shapes in
the final layout.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge and layer
     - Span
     - Outside budget
   * - Header stream ``hdr_*``
     - east, Metal3
     - y 20.48 to 813.64 um
     - 3.5 ns
   * - Prediction stream ``pred_*``
     - east, Metal3
     - y 1119.20 to 1276.48 um
     - 3.1 ns
   * - AXI4 read master ``m_axi_*``
     - north, Metal2
     - x 2260.22 to 2432.26 um
     - 4.3 ns, 50 fF load
   * - APB3 ``apb_*`` except ``apb_clk``, ``test_mode``, ``scan_*``, ``rst_n``
     - south, Metal2
     - x 1600.70 to 2154.82 um
     - 8 ns
   * - Clocks ``clk`` and ``apb_clk``
     - south, Metal4
     - ``clk`` x 1847.42 to 1847.62 um, ``apb_clk`` x 2093.18 to 2093.38 um
     -

The clock pins stand on Metal4, the lower layer of the clock trunk. The nets from them to the tree roots are upper
clock nets under the yield rules, and so they run on Metal4 and Metal5 from the die edge. Each clock pin keeps the
place that pin placement chose for it among the south pins, lies on a Metal4 track (0.48 um pitch) and is fixed. The
nearest other pins are Metal2 pins 0.76 um away (``scan_en`` beside ``clk``, ``apb_pwdata[10]`` beside ``apb_clk``).
No other pin and no grid shape is on Metal4 near them, and the nearest grid shape on any layer is a TopMetal1 strap
4 um from ``apb_clk``. The clock pins' spans are read from the floorplan DEF that ``make floorplan`` gives at present,
because no layout has been routed with them yet. That floorplan gives every other pin the same span as run 04's final
layout.

The floorplan allows the AXI pins the north edge from x 2259.68 um to the east corner, and pin placement packs them
into its western 172 um. Every port is budgeted from the mean clock arrival at the block's registers, with an
``sg13g2_buf_4`` driver and a 20 fF load unless stated. The constant AXI outputs (``m_axi_arlen`` = 31,
``m_axi_arsize`` = 4, ``m_axi_arburst`` = 1) are driven by tie cells.

Abstract
--------

The abstract closes every layer that the block uses, Metal1 to Metal5 and TopMetal1, over the whole die, except in
two kinds of clearance:

.. list-table::
   :header-rows: 1

   * - Clearance
     - Layers
     - Extent
   * - Keep-out
     - all
     - x 1589.76 to 1890.24 um, y 745.08 to 1045.38 um
   * - Reserved strip, one in each row
     - Metal5
     - the full width, from 0.34 um below track 3 to 0.34 um above track 5 of the row, 1.52 um high (592 strips)

A strip's margin is the wire's half width (0.10 um) and the 0.24 um that the technology LEF's spacing table gives the
obstruction between two strips, which is wider than 0.39 um and runs along the whole track. The block's own Metal5
wires on tracks 2 and 6 lie 0.22 um from a reserved wire, which their width of 0.20 um allows, so the outer 0.02 um of
such a wire lies outside the obstruction. The supply pins' TopMetal1 shapes lie under the TopMetal1 obstruction, as
the abstract writer gives them. No pin lies in a clearance.

The abstract writer closes each used layer over the whole die and has no option to leave a region open. Therefore
``flow/views.tcl`` computes the clearances as the floorplan does and writes the bloated abstract, and
``flow/abstract_lef.py`` cuts its obstruction around them. ``make abstract-check`` runs
``scripts/abstract_check.py`` on the result, which fails on any obstruction or pin shape that comes closer to a
reserved track than the spacing table allows for its width and run, on any shape over the exact keep-out square on
any layer, on any shape on TopVia2 or TopMetal2, and on a block layer left open outside its clearances. It also fails
when ``clk`` or ``apb_clk`` is missing, has a shape on another layer than Metal4, or differs from the pin in the layout
DEF. It runs in CI after the flow and in ``make signoff``.

.. list-table:: Abstract check on run 04's layout
   :header-rows: 1

   * - Abstract
     - Reserved-track shapes
     - Keep-out shapes
     - TopMetal2 shapes
     - Closed
   * - As the flow wrote it before, with the floorplan's obstructions
     - 1
     - 7
     - 1
     - every layer over the whole die
   * - With the clearances opened (``make handoff``)
     - 0
     - 0
     - 0
     - Metal5 59.0% of the die, the other block layers 98.6%

Run 04's clock pins are on Metal2, so its abstract fails the clock-pin rule, which came later. The rule was run on
abstracts that ``flow/views.tcl`` and ``flow/abstract_lef.py`` wrote from floorplan databases in place of a routed
layout. ``flow/abstract_lef.py`` copies the Metal4 pin shapes unchanged, as it copies every pin that lies outside the
clearances. With the clock pins on Metal4 the check passed with every count at zero. With the floorplan that the flow
gave before the clock pins were moved, it failed on both clock pins and on nothing else.

The abstract was read back by OpenROAD's ``read_lef`` (498 pins, 694 obstruction rectangles). In a scratch top-level
layout, not kept in the project, the block was placed on the top's Metal5 track grid and three nets were routed from
the west to the east edge of the top on tracks 3, 4 and 5 of one row. The router took each straight across the block
on Metal5 with no violation, where with the bloated abstract all three went around the block. A buffer placed in the
keep-out, standing in for the monitor, was joined to the top's west and east edges over reserved tracks, with its vias
and its Metal1 to Metal3 wires inside the keep-out, again with no violation. A TopMetal2 grid of that top connected to
the block's TopMetal1 pins with 2,472 vias.

Parasitics and timing views
---------------------------

The kit's flow names one set of extraction rules for IHP SG13G2, its nominal one, which the layout platform also
carries. The kit holds minimum and maximum rule files derived for another extractor too, but its flow leaves them
unused, and so does sign-off. The parasitics are therefore formed as sign-off forms them. Each corner's session
extracts the final layout with the nominal rules and the technology LEF's cut resistance (20 ohm a cut on Via1 to
Via4), and the corner's SPEF scales every capacitance through its header unit. The resistance stays nominal at every
corner.

.. list-table::
   :header-rows: 1

   * - Corner
     - RC
     - Capacitance factor
   * - slow
     - maximum
     - 1.12
   * - typical
     - nominal
     - 1.00
   * - fast
     - minimum
     - 0.88

The slow and fast RC are estimates, since they come from a scale and not from extracted corner rules. On run 04's
layout the typical SPEF sums to 1152.8 pF of net capacitance and 20.07 Mohm of resistance, against 1117.4 pF and
20.18 Mohm in sign-off's own extraction of the same layout (3.2% more capacitance, 0.6% less resistance).

Clocks at the block's pins
--------------------------

``make clock-insertion`` runs ``scripts/clock_insertion.tcl`` on the final layout with each corner's SPEF, one corner
a session. It reports the arrival of the rising edge at every register clock pin, from an ideal edge at the block's
clock pin and without the SDC's derates, so the figures are the layout's own. The SRAM clock pins are listed apart,
because their clocks are taken from an earlier branch of the tree on purpose. Skew is the spread of the arrivals in a
group.

.. list-table:: Clock insertion delay in ns, run 08
   :header-rows: 1

   * - Corner
     - Sinks
     - Count
     - Least
     - Mean
     - Most
     - Skew
   * - slow
     - ``clk`` flops
     - 14,745
     - 1.484
     - 1.731
     - 2.083
     - 0.599
   * - slow
     - ``clk`` SRAMs
     - 15
     - 0.740
     - 0.905
     - 1.015
     - 0.275
   * - slow
     - ``apb_clk`` flops
     - 418
     - 0.526
     - 0.535
     - 0.548
     - 0.022
   * - typical
     - ``clk`` flops
     - 14,745
     - 0.974
     - 1.128
     - 1.427
     - 0.453
   * - typical
     - ``clk`` SRAMs
     - 15
     - 0.497
     - 0.635
     - 0.719
     - 0.221
   * - typical
     - ``apb_clk`` flops
     - 418
     - 0.345
     - 0.350
     - 0.361
     - 0.016
   * - fast
     - ``clk`` flops
     - 14,745
     - 0.674
     - 0.780
     - 1.032
     - 0.359
   * - fast
     - ``clk`` SRAMs
     - 15
     - 0.359
     - 0.474
     - 0.544
     - 0.186
   * - fast
     - ``apb_clk`` flops
     - 418
     - 0.243
     - 0.248
     - 0.257
     - 0.014

The slow and fast figures rest on the scaled capacitance above and are estimates in the same sense.

Besides the summary line of each group, from which the table is taken, the report names the registers and tree cells
that set the spread. Every line begins with ``clock``, the corner, the clock and the group (``flops`` or ``srams``),
and ``make clock-insertion`` keeps these lines in ``build/vp8_inter/views/clock_CORNER.txt``.

.. list-table:: Lines of the clock insertion report, after the corner, clock and group
   :header-rows: 1
   :widths: 40 60

   * - Line
     - Contents
   * - ``N: min A mean B max C skew D ns``
     - Summary: the number of clock pins, the least, mean and most arrival, and their spread
   * - ``earliest A PIN from CELL``, ``latest A PIN from CELL``
     - The three earliest and the three latest clock pins, each with the leaf buffer or clock gate that drives it
   * - ``path to earliest: ...``, ``path to latest: ...``
     - The tree from the clock port to the earliest and to the latest pin, with the arrival at each cell's output
       and the cell's fanout in parentheses
   * - ``drivers N``
     - The number of cells that drive the group's clock pins
   * - ``earliest driver CELL N sinks A to B, M of them REGISTER``, ``latest driver ...``
     - The three drivers with the earliest sinks and the three with the latest, with the range of their sinks and
       the register that most of the sinks belong to
   * - ``unit UNIT N: min A mean B max C``
     - The arrivals in each unit, latest first, where the group spans more than one unit. A unit is the first two
       levels of hierarchy above the register, with generate indices folded to ``[*]``.

The excerpt below comes from the slow corner of run 07's layout. There the leaf buffer below the window assembler's
read gate (``u_win_asm.u_read_gate``) stands on the far side of a window-buffer SRAM from its feed and adds 0.613 ns
to reach its four sinks, and so sets the skew of the ``clk`` flops.

::

    clock slow clk flops 14745: min 1.799 mean 1.962 max 2.392 skew 0.594 ns
    clock slow clk flops earliest 1.799 u_pred_skid.skid_data[11]$_DFFE_PP0P_/CLK from clkbuf_leaf_301_clk
    clock slow clk flops latest 2.392 u_win_asm.mux_right[3]$_DFF_P_/CLK from clkbuf_leaf_7__001222_
    clock slow clk flops path to latest: clk 0.000 (1) > clkbuf_0_clk 0.105 (1) > clkbuf_1_0__f_clk 0.378 (3) > clkbuf_2_0__f_clk 0.593 (3) > clkbuf_leaf_1_clk 0.851 (3) > clkbuf_4_0__f_clk 1.069 (4) > clkbuf_leaf_11_clk 1.238 (1) > u_win_asm.u_read_gate.u_cell 1.439 (1) > clkbuf_0__001222_ 1.620 (2) > clkbuf_2_1__f__001222_ 1.779 (7) > clkbuf_leaf_7__001222_ 2.392 (4)
    clock slow clk flops latest driver clkbuf_leaf_7__001222_ 4 sinks 2.392 to 2.392, 4 of them u_win_asm.mux_right
    clock slow clk flops latest driver clkbuf_leaf_5__001228_ 8 sinks 2.267 to 2.268, 8 of them u_win_asm.bank_data
    clock slow clk flops unit u_win_asm 1177: min 1.900 mean 2.121 max 2.392
    clock slow clk flops unit u_pred_path.u_desc_fifo 882: min 1.919 mean 2.030 max 2.259

What was run
------------

On run 04's layout, ``make handoff`` wrote every view above, and the abstract check passed. Each hand-off SDC was
read back in OpenSTA with the hand-off netlist, the slow SPEF and the slow Liberty of the cells and SRAMs, and every
name in it matched. Only the two reset ports have no input delay, as in the committed SDC, which bounds them by
``set_max_delay`` instead.

.. list-table:: Slow corner from the hand-off views, against sign-off (run 04)
   :header-rows: 1

   * - Mode
     - Setup slack, hand-off views
     - Setup slack, sign-off
     - Hold slack, hand-off views
     - Hold slack, sign-off
   * - functional
     - +0.214 ns
     - +0.224 ns
     - +0.405 ns
     - +0.392 ns
   * - scan shift
     - +1.569 ns
     - +1.620 ns
     - +0.320 ns
     - +0.315 ns

The timing models were loaded by OpenSTA but not used in a chip-level timing run.

Run 08's ``make signoff`` wrote each corner's SPEF and timing model and ran ``make clock-insertion`` at all three
corners, which gave the table above. Against release 1.0 the clock tree of run 08 is distributed by region (plan,
Clock structure): the mean insertion delay at the slow corner is 1.73 ns (1.94 ns in release 1.0), and the SRAM
clocks arrive 0.83 ns before the register mean on average. On release 1.2's layout (run 11) ``make clock-insertion``
gives registers of ``clk`` from 1.490 to 2.083 ns at the slow corner (mean 1.735 ns, skew 0.592 ns), from 0.974 to
1.427 ns at the typical one (mean 1.130 ns) and from 0.674 to 1.032 ns at the fast one (mean 0.782 ns, skew
0.359 ns); the SRAM clocks and ``apb_clk`` are as in the table. The rerouted trunks move single registers by up to
0.16 ns against release 1.1, which the chip's timing sees only through the views.

