Own checks
==========

Sign-off measures most targets of ``vp8_inter``. Six scripts of the project measure the rest, each from a build
product of the flow or of sign-off. Every check prints one verdict line that starts with its name, then ``PASS`` or
``FAIL`` and its figure, and exits non-zero on a miss. A missing or unreadable input, an empty section and a program
that stops with an error count as a miss.

``scripts/checks.mk`` gives one make target to each check and lists them in ``CHECKS``, which ``make signoff`` runs
after sign-off. Each input is a make variable, so a check can be pointed at another file (for example
``make rule-report RULE_DEF=build/vp8_inter/route.def``). The layout inputs default to the layout that ``RELEASE`` in
the Makefile names: ``landing`` (release 1.2, the landing ECO) unless it is set, ``final`` for release 1.1. Sign-off's output folder
follows the configuration that ``RELEASE`` picks (``build/signoff/vp8_inter`` or ``build/signoff/vp8_inter_eco``).
Logs go to ``build/checks``.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Input (variable, default)
     - Limit
   * - ``rule-report``
     - ``scripts/rule_report.tcl``
     - ``RULE_DEF``, ``build/vp8_inter/$(RELEASE).def``
     - each of four counts is zero
   * - ``current-density``
     - ``scripts/current_density.py``
     - ``CURRENT_DEF``, ``build/vp8_inter/$(RELEASE).def``, and ``CURRENT_TABLES``, sign-off's
       ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` under sign-off's output folder
     - technology LEF's DC current density on every grid segment and via
   * - ``scan-flush``
     - ``scripts/scan_flush.tcl``, ``scripts/scan_flush.sv``
     - ``SCAN_LAYOUT``, ``build/vp8_inter/$(RELEASE).def`` (a DEF or a netlist)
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

``make clock-landings`` is a report beside the checks. ``scripts/clock_landings.tcl`` reads a routed database
(``CLOCK_LANDINGS_ODB``, ``build/vp8_inter/final.odb``) and the rule report's output with every offender listed
of the same layout (``CLOCK_LANDINGS_REPORT``; ``make rule-report RULE_SHOWN=all RULE_DEF=build/vp8_inter/final.def``
writes it to ``build/checks/rule_report.log``). For
each counted landing it prints the net and its level in the tree, the cell and pin, the via stack, how far the shape
reaches beyond its cut and the cell outline, what blocks a straight stack on the pin, the free landings within the
rule, and a cause. It fails when it cannot read its inputs, when the report lists only some shapes, or when a shape
cannot be matched to a net and pin.

``make sram-timing`` is a report beside the checks. ``scripts/sram_timing.tcl`` reads sign-off's layout and
parasitics, and prints for each mode and corner each SRAM clock's lead over the mean register clock arrival and the
worst setup and hold slack into and out of the SRAM pins. It has no limit of its own and fails only when it cannot run.

Rule report
-----------

The rule report reads the routed DEF and counts four kinds of offenders. Each count must be zero, as the specification
requires in its deliverables. The first five offenders of each kind are printed with their coordinates, or every one
with ``RULE_SHOWN=all``, as the landing ECO reads them.

.. list-table::
   :header-rows: 1

   * - Count
     - What counts
     - Source of the rule
   * - Clock shapes
     - A wire, via landing or patch on Metal1 to Metal3 of an upper clock net that neither lies within the footprint
       of a cell or port pin that the net connects nor belongs to the via stack on one pin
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

Cell pins lie on Metal1, so every upper net comes down to each of its pins through a stack of vias, and every via
needs a landing on the metal below and above its cut. A shape on Metal1 to Metal3 is pin access, and does not count,
in two cases:

* it lies entirely within the footprint of a cell whose pin the net connects, or within the net's port pin;
* it belongs to the via stack that stands on one pin. The group of shapes and cuts below Metal4 that touch it, directly
  or through each other, touches that pin and no other pin of the net, and no part of the shape lies further beyond
  the edge of a cut of that group than a landing of its layer needs.

Every other shape counts: a wire between two pins or two stacks, a shape that reaches further than its landing, and a
shape that touches no pin, such as a jog of the trunk down to Metal3.

The reach of a landing follows from the technology LEF. A landing of minimum width w must still have the layer's
minimum area A, so it is A/w long. It must enclose the cut at its end by the larger value of the cut layer's
``ENCLOSURE`` rule, 0.05 um on Via1 to Via3. With the cut (0.19 um square in every via of the LEF) at one end, the far
end of the landing lies A/w - 0.05 - 0.19 um beyond the cut's edge. The script reads the area, width and enclosure
from the technology LEF and the cut from each via as placed.

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum area (um2)
     - Minimum width (um)
     - Landing length A/w (um)
     - Reach beyond the cut (um)
   * - Metal1
     - 0.09
     - 0.16
     - 0.5625
     - 0.3225
   * - Metal2
     - 0.144
     - 0.20
     - 0.72
     - 0.48
   * - Metal3
     - 0.144
     - 0.20
     - 0.72
     - 0.48

The yield rule keeps the trunk on Metal4 and Metal5 so that clock routing does not load the crowded lower layers. The
stack onto a pin is needed whatever layers the trunk uses, and its landings join nothing to anything else. Whether a
landing passes the cell outline by a fraction of a micron then depends only on how close to the cell edge the pin
lies (0.32 um for the clock gate's ``GCLK``). Up to release 1.0 the reading counted every shape outside a connected
footprint, landings included (1,015 shapes in run 06). It was restated after release 1.0 to follow the rule's purpose,
and it stays strict: any wire on the lower layers beyond one landing still counts.

The report prints how many shapes it took as pin access in each case and the longest within a footprint, so that a
long run of wire over a large cell is seen, and it groups the counted shapes by cause and by the cell pin they stand
on.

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

The rule report's good input holds a clock gate whose Metal3 landing passes the cell outline by 0.16 um, within its
reach, so the good case fails if the via-stack reading is lost.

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
     - ``rule_report_trunk.def``
     - a Metal3 wire between two clock buffers
   * - Rule report
     - ``rule_report_gate_wire.def``
     - a Metal2 wire of 1.5 um from a clock gate's ``GCLK`` to a via outside the cell
   * - Rule report
     - ``rule_report_long_landing.def``
     - a Metal3 landing at the clock gate's ``GCLK``, 0.32 um from the cell edge, drawn 1.2 um beyond the cut centre
       where its minimum area needs 0.575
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

Continuous integration
----------------------

``make test`` runs ``scripts/ci.sh``, which ``.ci/run`` starts with ``THREADS=8`` on the CI machine (15 cores,
47 GB). Each step writes its output to ``build/ci/NAME.log`` and prints one verdict line with ``PASS`` or ``FAIL``, its
name and its time in seconds, followed by the last 20 lines of its log when it fails. A step that cannot run fails,
and so does a step that leaves no verdict. The run exits non-zero when any step fails, and its last line gives the
counts and the run's time.

The steps run in groups side by side. Within a group they run in turn, and each group has a fixed number of cores.
The steps that need no layout run beside the flow, and the checks of the final layout run after it.

.. list-table::
   :header-rows: 1

   * - Phase
     - Steps, in turn
     - Cores
     - Setting
   * - Beside the flow
     - ``flow`` (``make final``)
     - 8
     - ``THREADS``
   * - Beside the flow
     - ``cases_rebuilt``, ``signoff_function``
     - 3
     - ``signoff -j 3``
   * - Beside the flow
     - ``unit_control``, ``unit_mv_pred``, ``unit_pred_path``, ``unit_ref_fetch``, ``unit_win_asm``,
       ``model_selftest``, ``checks_selftest``
     - 2
     - ``THREADS=2``, the simulator's threads and Verilator's build jobs
   * - After the flow
     - ``abstract``, ``abstract_check``, ``floorplan_check``, ``early``, ``equivalence``
     - 4
     - ``THREADS=4`` (``make early`` passes it to ``signoff -j``), and the equivalence target's own 4
   * - After the flow
     - ``signoff_layout``
     - 10
     - ``signoff -j 10``

The counts add up to 13 beside the flow and 14 after it. Sign-off starts a tool run that wants several cores as soon
as one core is free, so a sign-off step can use a few more cores than its ``-j`` for a moment. The sign-off layout
checks end with timing audits that take one core each, which is why more cores than ten would gain little.

Steps that run side by side never write the same file. Each sign-off run has its own output folder
(``build/signoff/ci-function``, ``build/signoff/ci-layout``, and ``build/signoff/vp8_inter.early`` for
``make early``), and each unit bench and the equivalence check has its own folder under ``build``. The make commands
after the flow share ``build/vp8_inter``, where only ``abstract`` writes (in ``views`` and ``handoff``), and each of
them recomputes the input sums of the flow's stages. Every make writes a new sum to a file of its own before comparing
it with the stored one, so no make reads a sum that another is still writing. The case generator rewrites
``tests/cases`` in place, and sign-off's bench reads those files, so ``cases_rebuilt`` runs before
``signoff_function`` in one group.

The steps after the flow run only when the flow passes. Otherwise each of them fails with ``not run: the flow failed``
in its log, because their make targets would redo the failed stages side by side in one build folder.
``abstract_check`` likewise fails without running when ``abstract`` fails, so that it never judges an older abstract.

Run on a clean clone
~~~~~~~~~~~~~~~~~~~~

CI was run in full twice on a fresh clone with ``build`` linked to an empty folder, by
``env HOME=$(mktemp -d) .ci/run``: at commit dbbf21d (the side-by-side script on a branch from 50ea812, whose CI
files are those of 2d942a1) and at commit 2aee9d7, release 1.2's. Every step passed in both. The flow and the
sign-off layout checks after it make up the whole time, since every other step ended while one of them was still
running. The aim of 30 minutes is not met, because the flow alone takes 31 to 32 minutes. The per-step times of the
sequential script were not kept, so only the totals can be compared.

.. list-table::
   :header-rows: 1

   * - Script
     - Run
     - Time (s)
   * - steps in turn
     - last CI run before this change
     - 5,171
   * - steps in groups side by side
     - clean clone at dbbf21d
     - 2,646
   * - steps in groups side by side
     - clean clone at 2aee9d7
     - 2,538

.. list-table::
   :header-rows: 1

   * - Step
     - dbbf21d (s)
     - 2aee9d7 (s)
   * - ``cases_rebuilt``
     - 8
     - 7
   * - ``signoff_function``
     - 431
     - 424
   * - ``unit_control``
     - 28
     - 29
   * - ``unit_mv_pred``
     - 33
     - 33
   * - ``unit_pred_path``
     - 223
     - 205
   * - ``unit_ref_fetch``
     - 291
     - 294
   * - ``unit_win_asm``
     - 22
     - 25
   * - ``model_selftest``
     - 0
     - 0
   * - ``checks_selftest``
     - 10
     - 11
   * - ``flow``
     - 1,906
     - 1,853
   * - ``abstract``
     - 3
     - 3
   * - ``abstract_check``
     - 0
     - 0
   * - ``floorplan_check``
     - 3
     - 3
   * - ``early``
     - 143
     - 137
   * - ``equivalence``
     - 191
     - 159
   * - ``signoff_layout``
     - 740
     - 684
   * - whole run
     - 2,646
     - 2,538

The machine's busy cores and memory in use were sampled every 5 s during the run at dbbf21d. Beside the flow the busy cores
averaged 4.7 and reached 14.3, with at most 9.2 GB in use. After the flow they averaged 7.9 and reached all 15 in 3 of
148 samples, with at most 18.2 GB in use.

A failing step
~~~~~~~~~~~~~~

The parallel form was seen to fail on a copy of the branch at commit 0069c07 (CI files as in 4e4f79d), whose build folder held the flow results
of the clean-clone run (the flow step then only wrote the GDS and picture again). In the copy, the control bench's
counter reference in ``tests/unit/control/control_tb.sv`` counted every header error twice:

.. code-block:: text

   hdr_error_model <= hdr_error_model + 16'(ev_hdr_error) * 16'd2;

Every run of the bench then stopped at
``check failed: counters after traffic: ERROR_COUNT 0008000b, expected 0010000b``, and ``.ci/run`` exited with status
2 (make's, for a failed ``make test``). The other 15 steps ran to the end and passed. The verdict lines, without the
eight lines below ``unit_control`` that name each failed run, were:

.. code-block:: text

   PASS  cases_rebuilt  8 s
   FAIL  unit_control  26 s (build/ci/unit_control.log)
         control: 0 passed, 8 failed
   PASS  flow  36 s
   PASS  unit_mv_pred  34 s
   PASS  unit_pred_path  194 s
   PASS  signoff_function  427 s
   PASS  unit_ref_fetch  285 s
   PASS  unit_win_asm  23 s
   PASS  model_selftest  1 s
   PASS  checks_selftest  9 s
   PASS  abstract  3 s
   PASS  abstract_check  1 s
   PASS  floorplan_check  3 s
   PASS  early  148 s
   PASS  equivalence  172 s
   PASS  signoff_layout  754 s
   failed: unit_control
   15 passed, 1 failed, 1326 s

A failed flow and a group killed part of the way through were tried only with stand-in commands for make, sign-off
and the benches. After the failed flow the six steps that follow it failed as not run, the killed group's remaining
steps failed with no verdict, and both runs failed.
