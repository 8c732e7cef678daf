Run 09: landing ECO on release 1.1
==================================

Release 1.1 (run 08) passed sign-off and the release bars, but its rule report counted 32 clock shapes on Metal1 to
Metal3, each a via landing at a clock tree cell's pin that reaches beyond the minimum-area landing of one cut. Run 09
rebuilds release 1.1's layout with the unchanged flow and adds a metal-only ECO that routes the nets of those landings
again while every other net holds still (layout chapter, Landing ECO).

Cause of the landings
---------------------

``make clock-landings`` on run 08's ``final.odb`` gives each of the 32 shapes its net, level, stack, blocker and cause.
The shapes lie on 26 nets (levels 4 to 9 of the ``clk`` tree), 24 on Metal3 and 8 on Metal2, and every net carries the
trunk rule. A landing is a Via2 on the pin and a Via3 (or, for a Metal2 shape, a Via1 and a Via2) that stands up to
4.7 um away, joined by a jog. The router lays Metal4 off the 0.48 um tracks, on a 0.415 um step (99.7% of its Metal4
wires), so the Via3 lands wherever a Metal4 wire with double spacing fits.

.. list-table:: Shapes by cause (run 08's layout)
   :header-rows: 1

   * - Cause
     - Shapes
     - Routing alone
   * - Metal4 over the pin taken within double spacing by another trunk passing over the cell
     - 12
     - yes: 7 have a free landing within the rule; 5 need the passing trunk moved
   * - Metal4 over the pin taken by the same cell's other stack 0.48 to 0.50 um away
     - 4
     - yes: a Via3 two Metal4 steps (0.83 um) from that stack keeps 0.63 um and lies within the landing's reach; the
       router took three steps (1.245 um), 0.01 to 0.05 um beyond it
   * - Metal4 over the pin taken by the same cell's output wire, a neighbour's trunk or a neighbour's signal
     - 3
     - yes: 2 with a free landing, 1 once the signal wire moves
   * - Metal3 track over the pin taken (Metal2 shapes)
     - 1
     - yes
   * - access point off the crossing of the Metal2/Metal4 and Metal3 tracks, with the layer above clear
     - 4
     - yes
   * - no blocker; the router passed over a free landing
     - 5
     - yes
   * - one output pin whose two Metal4 branches join through Metal3 and a 3.36 um Metal2 wire
     - 3
     - yes

No shape comes from a minimum-area patch drawn along the wrong direction. A pin 0.26 to 0.32 um from the cell edge
that the shape crosses is a condition in 11 shapes, never the only finding. ``runs/09_landings.png`` (``make
landing-picture``) shows a landing of the largest group: the clock net in green, the trunk that passes straight over
its pin in red, and the 1.05 um Metal3 jog west across the cell edge.

ECO
---

Each round routes the nets that the last rule report names again in a scratch layout where every other signal net is a
special net of fixed shapes, with an obstruction beside each counted landing (on the counted layer, from the end of a
minimum-area landing plus the spacing, 2 um long, across the pin), and splices the new wiring into the layout.

.. list-table:: Rounds of run 09 (at four threads)
   :header-rows: 1

   * - Round
     - Nets routed
     - Clock shapes after
   * - start (release 1.1)
     -
     - 32
   * - 1
     - 26
     - 16
   * - 2
     - 8
     - 19
   * - 3
     - 6
     - 12
   * - 4
     - 3
     - 5

The 26 nets of round 1 include every later one. After round 1 some shapes moved to other pins of the same nets, to
Metal1 beside a pin, or to Metal3 steps of a trunk between two Metal4 columns, because the held wiring leaves the
routed nets little room in the output-sequencer cluster near x 2,700 um, y 1,250 um. The five shapes left are:

.. code-block:: text

   segment of clknet_3_3__f__001157_ Metal3 (1494.140 663.500) (1497.460 663.700), beyond its landing (sg13g2_buf_4 A)
   segment of clknet_0__001135_ Metal3 (2693.180 1241.420) (2693.860 1241.620), beyond its landing (sg13g2_buf_8 X)
   segment of clknet_0__001135_ Metal3 (2697.500 1234.280) (2699.620 1234.480), on no pin (no pin)
   via of clknet_0__001135_ Metal3 (2699.375 1234.275) (2699.665 1234.485), on no pin (no pin)
   via of clknet_0__001135_ Metal3 (2697.455 1234.275) (2697.745 1234.485), on no pin (no pin)
   rule report: FAIL, clock shapes 5, unpadded cells 0, reserved-track shapes 0, keep-out objects 0

The first is shape 7 of the analysis, whose Metal4 over the pin is held by the signal net ``_041264_``. A trial round on
the test copy of the same layout that routed that net again with it cleared the shape (4 left). The jog of
``clknet_0__001135_`` at its driver ends 5 nm beyond its landing, and its trunk steps 2.1 um on Metal3 at y 1234.38 um,
a reserved Metal5 track, where the free tracks beside the strip are within double spacing of ``_001150_``'s Metal5. A
trial that also routed the 15 nets within 1 um of those shapes again left 19 shapes, most on the freed trunk
``clknet_1_0__f_clk_east22780``. Neither trial is part of the ECO.

The last detailed route of the stage (the check on the spliced layout) reported no violation and no antenna, but
wrote 9.6 um of five neighbouring trunk nets as TAPER at 7 places, where a routed landing's pin wire comes
within their double spacing: ``clk_channel_high22777``, ``clknet_0__001137_``, ``clknet_0__001140_``,
``clknet_0__001151_`` and ``clknet_5_2__f_clk_east22780``. Release 1.1 has no such place. The scratch layout holds the
other nets as fixed shapes without their non-default spacing, so the router did not keep double spacing to a held
trunk. The frozen check therefore counts 31 nets rerouted against the goal of 26. A trial that modelled it, each held
trunk wire on Metal4 and Metal5 grown by one spacing in the scratch layout, left 49 clock shapes and 6 reserved-track
shapes after its first round and 77 clock shapes after its second, and was stopped: with the trunks' double spacing
held, the routed landings have even less room. The ECO as committed does not model it.

Sign-off
--------

A fresh clone of commit e07914e beside the specification's lock, with an empty ``build/`` (a link to
``/var/cache``) and ``HOME`` empty, built release 1.1 with ``make THREADS=8 final``. Its ``final.def`` equalled
run 08's byte for byte. The clone was then moved to commit 76d83aa (the ECO, its sign-off configuration and
the landing report) and ``make THREADS=8 landing`` ran the ECO in 33 minutes. A first sign-off of the ECO's
configuration was started at c93ae6d by a dry run of ``make signoff`` (``make -n`` runs a recipe line that holds
``$(MAKE)``), without ``--record``. It took 47 minutes and failed on two checks only:

.. code-block:: text

   goals   fail   nets_rerouted 31 (at most 26); cells added, removed, resized and moved 0
   record  error  runs/signoff.csv has no row for vp8_inter_eco: run once with --record, and commit it
   frozen  pass   12 of 12 items: ports, netlist, clock_tree, placement, base_layers, pins, pin_order, outline,
                  and the layers TopVia1, TopMetal1, TopVia2, TopMetal2 unchanged

The clone was moved to commit 3fe8902, which lists the goal and the rule report in ``signoff/pending``, and ``make
THREADS=8 signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off (50 minutes) and the project's own scripts. The first
lines of the project's ``runs/signoff.csv`` for ``vp8_inter_eco`` come from it, and ``09_signoff_report.json`` is the
excerpt of its report (``scripts/report_excerpt.py``):

.. code-block:: text

   OPEN  goals        6 of 7 items passed (nets_rerouted 31, at most 26, pending)
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN vp8_inter_eco (not signed off): 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
   rule report: FAIL, clock shapes 5, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   current density: PASS, 1304980 segments and vias, worst 14.2% of the limit
   scan flush: PASS, 16 chains, 15163 flops, 1536 bits checked
   reset check: PASS, rtl passed (497 samples), netlist passed (497 samples)
   utilization: PASS, 54.88% at the floorplan stage (55 +- 1 required), width to height 1.2958
   abstract check: PASS, reserved-track shapes 0, keep-out shapes 0, chip-layer shapes 0, open layers 0, clock pins 0

.. list-table:: Release 1.1 (run 08) against the landing ECO (run 09)
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - Setup, slow corner (sign-off)
     - +0.150 ns
     - +0.150 ns
   * - Hold, fast corner (sign-off)
     - +0.099 ns
     - +0.099 ns
   * - Flow's last timing, setup slow / hold fast
     - +0.076 / +0.098 ns
     - +0.076 / +0.098 ns
   * - Clock skew, latency (sign-off)
     - 0.597, 1.815 ns
     - 0.592, 1.815 ns
   * - Router violations, antenna, DRC, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Rule report, clock shapes
     - 32
     - 5
   * - Trunk wire written as TAPER, places where the router could not keep double spacing
     - 1,639 um, 0
     - 1,643 um, 7
   * - Cells added, removed, resized, moved; nets rerouted
     -
     - 0, 0, 0, 0; 31
   * - Power on the workload
     - 105.7 mW
     - 105.7 mW

Not checked: the release bars were not run, because the pending goal and rule report keep the run open and a release
needs nothing open. ``make equivalence`` was not run by hand; the ECO changes no cell or connection, which the frozen
check's netlist item compares. The trials named above ran on a copy of the layout at four threads and were judged by
the rule report alone.
