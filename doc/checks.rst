Own checks
==========

Sign-off measures most targets of ``vp8_inter``. Six scripts of the project measure the rest, each from a build
product of the flow or of sign-off. Every check prints one verdict line that starts with its name, then ``PASS`` or
``FAIL`` and its figure, and exits non-zero on a miss. A missing or unreadable input, an empty section and a program
that stops with an error count as a miss.

``scripts/checks.mk`` gives one make target to each check and lists them in ``CHECKS``, which ``make signoff`` runs
after sign-off. Each input is a make variable, so a check can be pointed at another file (for example
``make rule-report RULE_DEF=build/vp8_inter/route.def``). Logs go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input (variable, default)
     - Limit
   * - ``rule-report``
     - ``scripts/rule_report.tcl``
     - ``RULE_DEF``, ``build/vp8_inter/final.def``
     - each of four counts is zero
   * - ``current-density``
     - ``scripts/current_density.py``
     - ``CURRENT_DEF``, ``build/vp8_inter/final.def``, and ``CURRENT_TABLES``, sign-off's ``ir/VDD.current.csv``
       and ``ir/VSS.current.csv`` under ``build/signoff/vp8_inter``
     - technology LEF's DC current density on every grid segment and via
   * - ``scan-flush``
     - ``scripts/scan_flush.tcl``, ``scripts/scan_flush.sv``
     - ``SCAN_LAYOUT``, ``build/vp8_inter/final.def`` (a DEF or a netlist)
     - every bit of the pattern appears at ``scan_out`` after exactly the chain's length
   * - ``reset-check``
     - ``scripts/reset_x_check.sv``
     - the RTL and ``RESET_NETLIST``, ``build/vp8_inter/synth.v``
     - no control output unknown after reset, no transfer during reset
   * - ``utilization``
     - ``scripts/utilization.tcl``
     - ``FLOORPLAN_DEF`` and ``PLACED_DEF`` under ``build/vp8_inter``
     - 55% within one point at the floorplan, width to height 1.3 within 1%
   * - ``abstract-check``
     - ``scripts/abstract_check.py``
     - ``ABSTRACT_LEF``, ``build/vp8_inter/handoff/vp8_inter.lef``, with ``ABSTRACT_DEF`` and the technology LEF
     - no obstruction or pin over a reserved Metal5 strip (with its spacing) or the keep-out, none on TopMetal2, and
       ``clk`` and ``apb_clk`` on Metal4 alone with the layout DEF's shapes

The DEF files are read in OpenROAD with the flow platform's technology, cell and SRAM LEF, which the layout is made
with. The two simulations run in the simulator named in ``tools/README.rst`` through ``tools/scan_flush.sh`` and
``tools/reset_x_check.sh``, with the PDK's cell and SRAM models.

The abstract check is described with the hand-off views in the integration chapter.

``make sram-timing`` is a report beside the checks. ``scripts/sram_timing.tcl`` reads sign-off's layout and
parasitics, and prints for each mode and corner each SRAM clock's lead over the mean register clock arrival and the
worst setup and hold slack into and out of the SRAM pins. It has no limit of its own and fails only when it cannot run.

Rule report
-----------

The rule report reads the routed DEF and counts four kinds of offenders. Each count must be zero, as the specification
requires in its deliverables. The first five offenders of each kind are printed with their coordinates.

.. list-table::
   :header-rows: 1

   * - Count
     - What counts
     - Source of the rule
   * - Clock shapes
     - A wire, via landing or patch on Metal1 to Metal3 of an upper clock net that does not lie within the footprint
       of a cell or port pin that the net connects
     - Plan, Clocks and resets (trunk on Metal4 and Metal5 above the leaf buffers)
   * - Unpadded cells
     - A cell with five or more signal pins that has another instance within one site (0.48 um) on either side in its
       row
     - Plan, Floorplan (one site of padding)
   * - Reserved-track shapes
     - A Metal5 shape of the block closer to the assumed wire on a reserved track than the spacing it needs
     - Plan, Power and routing layers; design review S4
   * - Keep-out objects
     - Any instance, row, pin, wire, via or grid shape that overlaps the keep-out
     - Plan, Floorplan (keep-out)

A clock net is any net reached from ``clk`` or ``apb_clk`` through buffers, inverters and clock gates, as the slow
corner's Liberty marks them. It is an upper net when one of its loads is such a cell that itself drives a load. The
tree builder's dummy loads drive nothing, so they leave a leaf net a leaf.

Cell pins lie on Metal1, so every upper net has to come down to its pins through Metal2 and Metal3. A shape on
Metal1 to Metal3 that lies entirely within the footprint of a cell whose pin the net connects, or within the net's
port pin, is pin access and does not count. Every other shape on those layers counts, whether a wire, the landing of
a via or a patch that the router adds, because it is routing between cells. The report prints how many shapes it
took as pin access and the longest of them, so that a long run of wire over a large cell is seen.

Padded cells are those of the cell LEF with five or more pins that are not supplies (19 cells, scan flops among them).
Fill and decap cells (class CORE SPACER) are not neighbours, while macros are.

The reserved tracks are those with k mod 9 equal to 3, 4 or 5, where track k lies at the lower edge of the first row
plus 0.42 k um, over the whole die. Each carries an assumed wire of the minimum width (0.20 um). A shape of the block
must keep from that wire the spacing that the Metal5 spacing table of the technology LEF gives for the wider of the two
widths and the shape's run along the track: 0.21 um up to a width of 0.39 um, 0.24 um above it for a run over 1 um, and
0.60 um above a width of 10 um for a run over 10 um. A shape of an upper clock net keeps twice that (0.42 um for a
narrow wire), since the double spacing of the yield rules binds the clock nets above the leaf buffers. Leaf nets keep
the single spacing. The shapes are the wires and vias of every net, the grid, the block's pins, and the pins and obstructions of
placed macros. The blockages that the floorplan puts on the reserved strips and on the keep-out are not shapes of the
block.

The keep-out is the square of 300 um centred at 60% of the die width and 40% of its height, taken exactly. An object
that only touches its edge does not overlap it.

Current density
---------------

Sign-off's power grid analysis writes each branch of its resistor network for ``VDD`` and ``VSS`` with the current in
amperes (``ir/NET.current.csv``, columns ``Node0 Layer``, ``Node0 X location``, ``Node0 Y location``, the same for
``Node1``, and ``Current``). The check places each branch on the grid of the routed DEF and holds it to the
``DCCURRENTDENSITY AVERAGE`` of its layer in the PDK's technology LEF.

.. list-table::
   :header-rows: 1

   * - Branch
     - Figure
     - Limit (technology LEF)
   * - Wire, both nodes in one grid shape of one layer
     - current over the shape's width across the branch, in mA/um
     - Metal1 1, Metal2 to Metal5 2, TopMetal1 15 mA/um
   * - Via, nodes on two layers
     - sum of the currents of the via's branches over its cut count, in mA per cut
     - Via1 to Via4 0.4, TopVia1 1.4 mA per cut

A branch that ends inside a cell's or macro's own supply pin, outside the grid, is left out and counted. A branch on
any other layer that lies on no grid shape, or a via branch with no via of its layers within 20 um, fails the check,
since it means that the table and the layout disagree. The net's pins count as grid, as sign-off turns them into wires
before it solves. The figures are sign-off's, so they hold at the corner and workload of its power check.

Scan flush
----------

The scan flush reads the final layout. ``scripts/scan_flush.tcl`` writes its netlist for the simulation and traces
each of the sixteen chains in OpenROAD from ``scan_in[i]`` through the ``SCD`` pin and ``Q`` of every flop, across buffers and inverters,
to the gate with ``scan_en`` that drives ``scan_out[i]``. It fails on a chain that forks, loops, holds no flop or
reaches its port through no such gate, and on a scan flop that lies on no chain. It passes the length of each chain and
its polarity to the testbench.

The testbench ``scan_flush`` holds ``test_mode`` and ``scan_en`` high and the resets released, and runs both clocks
at 40 ns, as in the shift mode. It starts with every register unknown. Each chain shifts its own pseudo-random
sequence, and after each rising edge the bit that entered one chain length earlier must appear at ``scan_out``, for
96 bits a chain once the chain is full. A chain that is one flop longer or shorter than traced, a flop that does not
shift and an unknown value all fail.

Reset check
-----------

The reset check is a short four-state simulation, once of the RTL and once of the synthesized netlist with the PDK's
cell models, from a start in which every register and memory is unknown. Every valid and ready input is low and
every data input is unknown, with ``test_mode`` and ``scan_en`` low. Both resets are asserted at time zero and held for
exactly their minimum lengths from the interface chapter (16 ``clk`` and 4 ``apb_clk`` rising edges).

.. list-table::
   :header-rows: 1

   * - Window
     - Outputs
     - Required
   * - While ``rst_n`` is low, at every falling edge of ``clk``
     - ``hdr_ready``, ``pred_valid``, ``m_axi_arvalid``, ``m_axi_rready``
     - 0
   * - While ``apb_rst_n`` is low, at every falling edge of ``apb_clk``
     - ``apb_pready``
     - 0
   * - From the end of both resets for 64 ``clk`` cycles, at every falling edge of each clock
     - the above with ``pred_last``, ``apb_pslverr`` and ``scan_out``
     - known (0 or 1)

Utilization
-----------

The utilization is the area of the standard cells (fill, decap, tap and end cells left out) and the macros over the
core area less the 300 um square of the keep-out. The core is the bounding box of the rows. The specification sets the
starting utilization at 55%, and the floorplan DEF must lie within one point of it. The placed DEF is measured and
printed too, but not judged, because placement repair adds buffers. The die's width to height must be 1.3 within 1%
at both stages.

Self-test
---------

``make checks-selftest`` runs ``scripts/selftest_checks.sh``, which gives each check a bad input that it must fail, a
good input that it must pass, and a missing file that it must fail. The inputs are small files in
``tests/cases/checks``.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Fault
   * - Rule report
     - ``rule_report_bad.def``
     - a clock trunk on Metal2, a scan flop abutting a NAND gate, a data wire on a reserved track and a clock wire one
       track from one, an inverter in the keep-out
   * - Rule report
     - ``utilization_good.def``
     - no signal routing
   * - Current density
     - ``current_density/bad/VDD.current.csv``
     - 0.6 mA on a 0.44 um Metal1 rail
   * - Current density
     - ``current_density/garbled/VDD.current.csv``
     - a line cut short
   * - Scan flush
     - ``scan_flush_bad.v``
     - the second flop of chain 7 with its scan enable tied low
   * - Scan flush
     - ``reset_x_check_good.v``
     - no scan flop
   * - Reset check
     - ``reset_x_check_bad.v``
     - the flop behind ``hdr_ready`` without reset
   * - Utilization
     - ``utilization_bad.def``
     - a square die at 10%
   * - Abstract check
     - ``abstract_bad.lef``
     - every layer closed over the whole die, TopMetal2 included
   * - Abstract check
     - ``abstract_open.lef``
     - no obstruction
   * - Abstract check
     - ``abstract_clock.lef``
     - ``clk`` on Metal2, the good abstract otherwise

Floorplan check
---------------

``scripts/check_floorplan.tcl`` holds the floorplan and placed DEF to the floorplan and scan targets listed in the
layout chapter (Checks), and ``make check`` runs it after placement. It needs a whole layout, so it has no case in the
self-test. Its rule that ``clk`` and ``apb_clk`` have Metal4 shapes alone was seen to fail on a copy of the floorplan
DEF from ``make floorplan`` at commit ee34c7b, with the layer of the ``clk`` pin set back to Metal2 (one line changed):

.. code-block:: sh

   sed '/^    - clk + NET clk /,/;$/ s/LAYER Metal4/LAYER Metal2/' build/vp8_inter/floorplan.def \
     > build/vp8_inter/floorplan_clk_metal2.def
   CHECK_DEF=build/vp8_inter/floorplan_clk_metal2.def CHECK_STAGE=floorplan \
     openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

The check exits with status 1, and its own lines are these:

.. code-block:: text

   FAIL clock pin clk on {Metal2}, not Metal4 alone
   utilization 54.9% (84653 cells, 1616004 um2 of cells, 1853083 um2 of macros)
   check_floorplan: 1 failures

The layout tool that ``make check`` uses prints the same lines. The unchanged floorplan DEF passes, and the floorplan
that the flow gave before the clock pins were moved to Metal4 fails on both clock pins and on nothing else.
