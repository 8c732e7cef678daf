Run 08: clock structure by region
=================================

Run 07 missed setup at the slow corner by 0.111 ns, and its rule report counted 20 clock shapes, all on one trunk net
of the tool's default tree that the ECO's trunk rounds had moved into the street between the bank columns. Run 08
replaces that tree with a clock structure planned from the floorplan (plan, Clocks and resets, Clock structure), makes
the flow's last timing agree with sign-off's, and removes the trunk rounds.

Run 07 measured
---------------

No flow stage was run again for these figures. The trunk figures come from ``make clock-nets`` on run 07's
``final.odb`` (the ECO result) and ``route.odb``, and the routing figures from run 07's global route, repeated on its
``cts.odb`` in a scratch folder. The street is the gap between the bank columns (x 794.5 to 874.6 um), counted above
the upper window buffer (y above 1177.2 um). The keep-out is x 1589.8 to 1889.8 um, y 745.1 to 1045.1 um, and its ring
is the 20 um band around it.

Trunk nets
~~~~~~~~~~

A trunk net is a clock net that drives another tree cell (buffer, inverter or clock gate). ``final.odb`` has 878 trunk
nets among the 3,289 clock nets reached from the two ports, the same count as the route stage's trunk rule. The
``clk`` trunk has 108.4 mm of Metal4 and 144.3 mm of Metal5, with 0.49 mm on Metal3 and 0.19 mm on Metal2, mostly pin
access. The 20 trunk nets of ``apb_clk`` (levels 0 to 3, 85 loads) reach neither the street nor the ring. ``make
clock-nets`` on either database prints every trunk net by level with its span, its length by layer and the flagged
nets.

In ``final.odb`` 21 trunk nets of ``clk`` have wire in the street, eight of them with no pin there. ``route.odb`` has
the same list less ``clknet_3_1__f_clk`` (level 4, 323 um in the street), which there passes 9.5 um from the keep-out
instead, so the ECO's trunk rounds added that net to the street. 28 trunk nets of ``clk`` have wire within 20 um of the
keep-out, 15 of them within 5 um, many of them passing along one of its edges. The port's net and the level 1 net stay
546.9 and 23.8 um away. Run 07's ``route.log`` records that the global router dropped the double-spacing rule on 84
trunk nets to relieve congestion, among them 17 of the 21 street nets and 17 of the 28 ring nets.

Routing room
~~~~~~~~~~~~

Capacity and usage per 7.2 um gcell were read from the gcell grid after the repeated route, whose ``route.guide``
equalled run 07's byte for byte. Blockage was taken from a second route with no signal nets. Free capacity is capacity
less blockage, and demand is usage less blockage, both in tracks. The global router lets Metal4 run closer than its
0.48 um pitch when the die is overfull, counting 17 or 18 tracks per gcell where the grid has 15, so the Metal4
figures are estimates. A third route held to the track grid was made for the street only.

Over the whole die the demand is 406,811 of 1,180,367 free tracks on Metal3 (34%, 501 gcells over), 241,014 of
1,023,416 on Metal4 (24%, 1,240 gcells over, an estimate) and 294,405 of 1,037,108 on Metal5 (28%, 385 gcells over).
The Metal5 capacity agrees with the 1,033,957 that the layout chapter (section ECO) gives, within 0.3%.

Metal4 is the only vertical layer through the street. Across the street it has 114 free tracks on the track grid, or
132 in run 07's route. The busiest rows need 151 tracks in run 07's route and 133 in the route held to the track grid,
and held to the grid 82 of the 146 rows above the window buffer are over their 114 tracks. From beside the window
buffer up to banks 4 and 5 the street is at or over capacity in most rows, and from channel D upward it has about 10 to
70 free tracks per row. Of the 1,272 nets with routed Metal4 in the street in ``final.odb``, 21 are clock trunk nets
and 920 have a pin in a cache channel, mostly the assembler's data (``u_win_asm.bank_data``,
``u_win_asm.rotate_slots``). Clock nets take 4.2 mm of the 110 mm of routed Metal4 in the street (3.9%).

Along the channels only Metal3 and Metal5 run, because the banks block Metal1 to Metal4 on both sides. Channel B is
the fullest: its west half peaks at 167 Metal5 and 263 Metal3 tracks against 122 and 210 free, and its street part
runs at 83% (Metal5) and 92% (Metal3). Metal4 in the channels is used little (1% to 17%) outside the street. Around
the keep-out the ring is not over capacity as a whole. The reserved strips leave Metal5 15 to 21 free tracks along
the north and south sides, and Metal4 runs at 50% on the west side and 67% on the east side (one gcell over).

Flow timing against sign-off
----------------------------

On run 07's layout the ECO stage reported setup +0.315 ns at the slow corner and hold +0.103 ns at the fast corner,
where sign-off gave -0.111 and +0.040 ns. Both read the same SDC, Liberty views and 5% derates. When the flow's timer
read sign-off's own SPEF files it gave -0.112 and +0.040 ns, so the difference lay in the parasitics:

* Corner scaling. Sign-off writes each corner's file with the capacitance scaled through the header (``*C_UNIT 1.12
  PF`` slow, ``0.88 PF`` fast) and the resistance nominal. The flow read one unscaled file for both corners, which
  accounts for about 0.30 ns of the setup difference.
* Via resistance. The platform's ``setRC.tcl`` sets Via1 to Via4 to 2 ohm a cut, a tenth of the technology LEF's
  20 ohm, and the flow's extraction took it. With the LEF's values the summed net resistance rose from 0.24 to 0.996
  times sign-off's. The low value made setup about 0.10 ns and hold about 0.07 ns optimistic.
* Reference register of the port delays. The SDC picks it from the clock arrivals when it is read, and the flow read
  the SDC before any extraction. Paths from ``m_axi_rdata`` and ``m_axi_rvalid`` into ``u_r_skid`` read 101 ps
  optimistic for that reason alone.

Every stage now takes the LEF's via resistances. ``flow/final_timing.tcl`` runs after ``save_stage``, extracts once,
writes one copy per corner with the capacitance scaled by 1.12 and 0.88, reads each with ``read_spef -corner``, and
reads the SDC and SPEF files again on the extracted tree. On run 07's layout it takes 21 s.

.. list-table:: Worst slack on run 07's eco.odb
   :header-rows: 1

   * - Parasitics in the flow's timer
     - Setup at the slow corner, hold at the fast corner (ns)
   * - One unscaled SPEF, platform via resistance (run 07 as built)
     - +0.315, +0.103
   * - Corner scaling only
     - +0.013, +0.110
   * - LEF via resistance only
     - +0.212, +0.027
   * - Both (``flow/final_timing.tcl``)
     - -0.214, +0.039
   * - Sign-off
     - -0.111, +0.040

The 20 worst setup and 20 worst hold endpoints were compared one by one. Hold differs by -1 to +2 ps on each. Setup
reads 27 to 109 ps below sign-off (mean 76 ps, 104 ps on the worst endpoint, ``u_win_asm.g_bank[2]`` ``A_ADDR[4]``),
so the 30 ps aimed at is not met for setup. The flow's extractor gives 3.2% more capacitance on data nets and 5.5% more
on clock nets than sign-off's, with the resistance within 0.5%, and weak cells driving large loads into the SRAM
address pins magnify it (``_119556_``, an ``a21oi_1`` driving 0.105 pF with a 1.36 ns slew). The flow's final setup
slack at the slow corner is therefore read as up to 0.11 ns below sign-off's. A shallower extraction context
(``-context_depth 1``) gave -0.137 ns but follows no sign-off setting, so it is not used.

This comparison came from a session of its own on run 07's ``eco.odb``. The shift mode, the typical corner and hold at
the slow corner were not compared. At the slow corner hold reads 0.290 ns against sign-off's 0.334 ns, probably
because one session holds both corners and the reference register is chosen for both.

Trials
------

Each trial started from run 07's synthesized netlist and ran the flow to the route stage at least. Register arrivals
are the tree builder's placement estimate at the slow corner. Shape counts are the rule report on the route stage's
DEF, before the ECO stage mends reserved-track shapes. Setup and hold are the flow's last timing after routing.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Register arrivals after the tree; after routing clock shapes, reserved-track shapes, setup and hold (ns)
     - Outcome
   * - 07
     - the tool's default tree (run 07)
     - 2.05 to 2.29; 38, 0
     -
   * - 08a
     - regions, hubs and region roots fixed by script, SRAM leaves fed from the region's nets
     - 1.51 to 1.89, region means 1.67 to 1.79; 180 (159 at the gate cluster near x 2,700 um, y 1,250 um), 11,
       -2.234, +0.040
     - regions and hubs kept, fixed region roots and inverters dropped
   * - 08b
     - 08a with the street widened to 104 um and the LEF's via resistance
     - 1.46 to 2.15, means 1.68 to 2.07; 432 (341 in the keep-out's ring), 22, -1.088, -0.138
     - wider street rejected, via resistance kept
   * - 08c
     - 08b with the region roots left to the tree builder
     - 1.53 to 1.97, means 1.75 to 1.90, an SRAM offset of 0.32 ns; stopped after the tree
     - roots kept, SRAM feed search replaced
   * - 08d
     - 08c with an SRAM branch per region, tree cells kept out of the street and the keep-out's clearance
     - 1.49 to 1.99, means 1.66 to 1.86; stopped in routing
     - kept
   * - 08e
     - 08d at the 80 um street, a tree of buffers alone
     - 1.66 to 2.13, means 1.85 to 2.08; 37, 0, -0.257, +0.039 (after the ECO stage +0.275, +0.053)
     - kept, channel root drawn into the street
   * - 08f
     - 08e with the two channel roots and the banks' SRAM roots at the channels' east mouths
     - 1.59 to 1.93, means 1.81 to 1.89; 34, 30, -0.463, +0.059
     - run 08's flow

In 08a the tree builder chose inverters for the gated trees below the fixed roots, and their small pins at the dense
group of output-sequencer clock gates took Metal2 and Metal3 landings. The fixed roots also left the regions 0.36 ns
apart (skew 359 ps against 104 ps for run 07's tree), so from 08c on the six roots away from the cache are left to the
builder. 08b widened the street to 104 um, which the count of 133 Metal4 tracks against 114 called for. The placer
filled it with more of the assembler's cells, so its vertical overflow only fell from 4,981 to 4,581 tracks, and the
east window-buffer SRAM overhung the keep-out by 93 um. The 13 um gap between them then carried the clock nets north of
the keep-out. In 08e the tree builder moved the lower channel root into channel C at the street's edge, and the banks'
SRAM roots at the leaves' mean place drew the north hub's net 401 um up the street. 08f fixes both at the east mouths.

Run 08
------

Run 08 is a fresh clone of commit 7253363 beside the specification's lock, with an empty ``build/`` and an empty home
folder, taken by ``make THREADS=8 signoff SIGNOFF_FLAGS=--record``. The first sign-off start was stopped after two
minutes because the pending list still held run 07's setup row, which sign-off fails when nothing misses. The clone
was moved on to commit aac44c5 (the pending list, documents, and a refactor of the views script that gives the same
views) and ``make signoff`` ran again on the same build. The flow's stages were up to date by their input sums and
were not run again, the hand-off views were written again, and sign-off ran once. The layout equals
trial 08f's to the byte up to the route stage, and its ECO stage gave the same counts.

::

    clock structure: 0 region roots in the street or the keep-out's clearance
    eco: round 1, setup 14, hold 0, slew 57, capacitance 32, antenna nets 0, router violations 0
    eco: round 2, setup 0, hold 0, slew 1, capacitance 0, antenna nets 0, router violations 0
    reserved eco: round 1, 18 trunk shapes within double spacing of a reserved strip
    reserved eco: 0 trunk shapes left within double spacing of a reserved strip
    timing slow setup: worst 0.076 ns, total 0.00 ns
    timing fast hold: worst 0.098 ns, total 0.00 ns

The flow's last timing reads setup at the slow corner 0.074 ns below sign-off's (+0.076 against +0.150 ns), within
the 0.11 ns allowance, and hold at the fast corner within 1 ps (+0.098 against +0.099 ns).

Sign-off
~~~~~~~~

Sign-off ended in **SIGNOFF PASS** with 29 checks passed, and the lock check passed against the specification's lock.
The own checks passed except the rule report: current density (worst 14.2% of the limit), scan flush (16 chains,
15,163 flops), the four-state reset check, utilization (54.88% at the floorplan) and the abstract check.

::

    PASS  electrical   19 of 19 items passed, 535 s
    PASS  slack        39 of 39 items passed, 546 s
    PASS  drc          3 of 3 items passed, 2578 s
    PASS  lvs          11 of 11 items passed, 2601 s
    figures: ... power_mw=105.71 period_ns=7.8125 setup_slack_ns=0.15036 hold_slack_ns=0.099304 ...
    SIGNOFF PASS vp8_inter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at the slow corner (+0.150 ns) runs from ``u_ref_fetch.u_lookup.free[7]`` to
``u_ref_fetch.u_lookup.pins[103]``, and the worst hold path at the fast corner (+0.099 ns) from
``u_ref_fetch.u_win_queue.g_slot[1].stored_win[42]`` to ``u_win_asm.bank_data[123]``. Run 07's failing paths from
``u_win_asm.mid_window`` are no longer among the worst. The release bars, run afterwards on the same build into a
folder of their own (``signoff run signoff/vp8_inter.toml --release``), ended in **SIGNOFF PASS** with 30 checks, the
record check included. The DRC check noted that the kit's extra rules and density are not run for a release of over
10,000 cells. Release 1.1 is cut from this layout, with the rule-report row pending.

Rule report
~~~~~~~~~~~

::

    clock shapes on Metal1 to Metal3 outside pin access: 32
    padded cells with a neighbour within a site: 0
    Metal5 shapes too close to a reserved track: 0
    objects in the keep-out (1589.808 745.104) (1889.808 1045.104): 0
    rule report: FAIL, clock shapes 32, unpadded cells 0, reserved-track shapes 0, keep-out objects 0 (922 upper clock nets, 19 padded cell types)

Every one of the 32 is a landing at a clock tree cell's pin that reaches beyond the minimum-area landing of its via,
most of them at the dense group of clock gates near x 2,700 um, y 1,250 um. None is a trunk wire away from a pin, and
none lies in the keep-out's ring or the street. The structure and two further changes to it (08e and 08f) did not
clear them, so the count stays in ``signoff/pending`` with this figure and cause.

Clock nets and the street
~~~~~~~~~~~~~~~~~~~~~~~~~

``make clock-nets`` on run 08's ``final.odb`` prints every upper clock net by level. No net of levels 0 to 2 (the
port's net, the trunk and the hub nets) has wire in the street or within 20 um of the keep-out. Three level-3 nets
(the channel roots and the banks' SRAM roots) cross the street along channels B and D, as planned. Five trunk nets
have wire in the street beside the banks, each with loads there: the lower channel region's first tree net (284 um)
and four nets of the assembler's gated trees (191 to 220 um), whose registers the placer put in the street. Run 07 had
16 such nets, up to 471 um. Thirteen nets of levels 4 to 8 come within 20 um of the keep-out (28 in run 07), all of
them gated trees of filter lanes and of gates beside the keep-out, whose registers spread past it.

Before and after
~~~~~~~~~~~~~~~~

.. list-table:: Sign-off figures at the slow corner unless named
   :header-rows: 1

   * - Figure
     - Run 06 (release 1.0)
     - Run 07
     - Run 08
   * - Rule report clock shapes (same reading)
     - 97
     - 20
     - 32
   * - Setup slack, hold slack (fast corner)
     - +0.257 ns, +0.089 ns
     - -0.111 ns, +0.040 ns
     - +0.150 ns, +0.099 ns
   * - Clock skew, latency, power
     - 0.460 ns, 2.070 ns, 15.20 mW
     - 0.578 ns, 2.104 ns, 15.19 mW
     - 0.597 ns, 1.815 ns, 14.12 mW
   * - Overflow entries in the route stage's congestion report, all / in the street (tracks over in the street)
     - 2,443 / 1,121 (5,013)
     - 2,797 / 1,139 (5,200)
     - 2,269 / 1,136 (4,674)
   * - Placed cells
     - 104,436
     - 105,667
     - 106,301

``make clock-insertion`` on run 08's hand-off SPEF files, without the SDC's derates:

::

    clock slow clk flops 14745: min 1.484 mean 1.731 max 2.083 skew 0.599 ns
    clock slow clk srams 15: min 0.740 mean 0.905 max 1.015 skew 0.275 ns
    clock slow apb_clk flops 418: min 0.526 mean 0.535 max 0.548 skew 0.022 ns
    clock fast clk flops 14745: min 0.674 mean 0.780 max 1.032 skew 0.359 ns
    clock typical clk flops 14745: min 0.974 mean 1.128 max 1.427 skew 0.453 ns

The mean insertion delay at the slow corner fell from 1.96 ns (run 07) to 1.73 ns, within the plan's 2.0 ns, and the
SRAM clocks arrive 0.72 to 0.99 ns before the register mean. The spread of the ``clk`` flops (0.60 ns) is over the
plan's 0.40 ns budget. The latest registers are the assembler's ``bank_data`` flops behind a clock gate in the
channel, and the earliest the window buffer's descriptor FIFO in the lane field. This miss is open, and sign-off's
slack check passed with it at every corner and in both modes.

Not measured
------------

- Metal4 blockage in run 07's route. It was scaled from the empty route, so the Metal4 demand is an estimate.
- Whether the empty route's blockage counts the cells' own pin shapes as it would with nets present. This bears
  mainly on Metal1 and Metal2, which were not reported.
- Demand in the detailed route. The routed tracks in the street were not compared with the global route's capacity.
- Timing of the trunk nets. No parasitics were read for them.
