Layout
======

The layout of ``vp8_inter`` is built by the Tcl scripts in ``flow/`` from the synthesized netlist, in the stages
that ``make`` runs: ``floorplan`` (outline, keep-out, macros, pins, scan swap, power grid and the Metal5
reservation), ``place`` (global placement, scan stitching, repair and detailed placement), ``cts`` (clock trees and
repair at both corners), ``route`` (global route, repair, antennas, fill and detailed route) and ``eco`` (a last
repair round on the routed database). ``final`` is the last of ``route`` and ``eco`` with its GDS, and ``handoff``
writes the views for chip integration. Each stage saves its database and a DEF. A stage reruns only when the content
of one of its inputs changes, since each keeps a sum of its inputs (``build/vp8_inter/STAGE.sum``). The programs that
run each step are listed in ``tools/README.rst``.

Outline
-------

The outline is derived in ``flow/floorplan.tcl`` from the netlist that it reads, so it follows the RTL until it is
frozen. The cell area is taken after the scan swap, each flop counted at the area of its scan flop:

  core area = (cell area + macro area) / 0.55 + 300 um x 300 um

  core width = sqrt(1.3 x core area), rounded up to the 0.48 um site

  core height = core width / 1.3, rounded up to two rows (7.56 um)

The die adds a margin of 7.68 um (16 sites) left and right and 7.56 um (two rows) below and above, so the first row
starts on a multiple of the Metal5 pitch and the row boundaries fall on Metal5 tracks.

The outline was fixed at the RTL freeze (commit 8fd6c70, run record "RTL freeze"), and the floorplan stage of run 04
derived the same figures from its netlist.

.. list-table:: Outline, floorplan stage of run 04
   :header-rows: 1

   * - Figure
     - Value
   * - Cells synthesized (sign-off size check)
     - 84,653
   * - Cell area, scan flops included
     - 1.616 mm2
   * - Macro area
     - 1.853 mm2
   * - Core area
     - 6.397 mm2
   * - Core
     - 2884.32 x 2222.64 um
   * - Die
     - 2899.68 x 2237.76 um
   * - Keep-out
     - x 1589.76 to 1890.24 um, y 745.08 to 1045.38 um

The keep-out is the 300 um square centred at 60% of the die width and 40% of its height, widened outward to the next
site and track on each side, so that the exact square is covered. It carries a placement blockage and a routing
blockage on every routing and cut layer, and no row crosses it.

Macros
------

Each SRAM is found by its master and its hierarchical name, and placed 10 um from the die edges that it lies
against. Every macro's lower edge lies on an even row boundary (a multiple of 7.56 um), where the rails are VSS, so
the Metal5 straps over the macros fall on the row grid.

.. list-table::
   :header-rows: 1

   * - Macros
     - Found by
     - Placement
   * - Cache banks (8, 512x64)
     - ``u_win_asm`` and ``g_bank[i]``
     - Two columns, x 10 um and 80 um east of the first. Banks 0 to 3 form the lower pair of facing rows and 4 to 7
       the upper, even banks in the west column. In each pair the lower banks stand in MX, the upper in R0, with a
       channel of 112 um between them before snapping (118.6 um as placed in runs 03 and 04). The pairs are 20 um
       apart, and the upper pair ends 10 um below the top edge. The 80 um street between the columns is the only way
       upright through the cache and the window buffer, whose macros block Metal1 to Metal4.
   * - Window buffer, upper half (2, 256x64)
     - ``u_pred_path``, ``win_buf`` and ``g_upper``
     - R0, 20 um below the cache, one under each cache column
   * - Window buffer, lower half (2, 256x64)
     - ``u_pred_path``, ``win_buf`` and ``g_lower``
     - MX, 10 um above the bottom edge
   * - Column store (3, 256x64)
     - ``u_mv_pred`` and ``g_column[i]``
     - South-east corner, 10 um from the east edge. Column 0 in MX at the bottom and column 1 in R0 above it face each
       other across the same channel as the cache pairs, and column 2 in MX, 20 um higher, faces the predictor.

Rows are cut 5 um around every macro and at the keep-out. A piece of row shorter than 50.4 um (one TopMetal1 pitch) is
dropped, because its rails could reach no strap.

Pins
----

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch
   * - ``m_axi_*``
     - north
     - the 640 um ending at x 2940 um, or at the east edge where the die is narrower
   * - ``hdr_*``
     - east
     - lower half
   * - ``pred_*``
     - east
     - upper half
   * - ``apb_*``, ``scan_*``, ``test_mode``, ``clk``, ``rst_n``
     - south
     - x 1600 to 2155 um, under the control region

Pins use Metal2 on the north and south edges and Metal3 on the east edge. The clock ports ``clk`` and ``apb_clk`` are
then moved up to Metal4 at the place that pin placement found for them, with the same 0.2 x 0.72 um shape, and fixed.
The nets from them to the tree roots are upper clock nets, so they start on the trunk layers at the die edge.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Shapes
     - Width
     - Pitch
   * - Metal1
     - rails along the rows
     - 0.44 um
     - 3.78 um
   * - TopMetal1
     - vertical straps, VDD and VSS alternating, the block's supply pins
     - 5.0 um
     - 50.4 um for each net
   * - Metal5
     - horizontal straps over the SRAMs, a VSS and a VDD strap on consecutive row boundaries
     - 1.6 um
     - 22.68 um (six rows) for each pair

Every rail reaches TopMetal1 through a via stack at each strap crossing, and its Metal5 pad lies within the free
tracks over the rail. The SRAM straps cross the Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` and join TopMetal1
where the straps cross.

A strap centred on a rail spans 0.8 um on each side. The nearest reserved wire above is track 3, whose lower edge lies
at 1.26 - 0.10 = 1.16 um, which leaves 0.36 um against the 0.24 um that a strap of this width needs. Below the rail
the nearest reserved wire is track 5 of the row beneath, with its upper edge at 1.58 um.

Metal5 reservation
------------------

Track k is counted at 0.42 um from the lower edge of the first row, and reserved when k mod 9 is 3, 4 or 5. For each
row, a routing blockage on Metal5 covers the three reserved wires at minimum width, from 1.16 um to 2.20 um above the
row's lower edge, over the whole width of the die. The free tracks 2 and 6 then keep 0.22 um to the blockage, above
the 0.21 um minimum spacing. The blockages are added after the grid, because the grid generator drops every strap
that comes near a Metal5 blockage.

Placement
---------

Cells with five or more signal pins in Liberty get one site of padding on each side. The list is built from the
Liberty file at every run (``flow/padding.tcl``). On this library it holds the four-input gates, ``a22oi`` and
``a221oi``, ``mux4``, the latches and every flop with ``Q_N`` or a scan input, so every flop of the placed design.

Global placement is timing-driven, at a target density of 0.6. After the scan stitching every switching port gets a
buffer, and slew, capacitance and fanout are repaired. ``test_mode`` and ``scan_en`` are freed from their case
analysis for these two steps, so that their ports are buffered too and ``scan_en`` gets a buffer tree.

Scan
----

After the floorplan and before the grid, every flop is replaced by the scan flop of the same drive and outputs
(``sg13g2_dfrbp_*`` by ``sg13g2_sdfrbp_*``, ``sg13g2_dfrbpq_*`` by ``sg13g2_sdfrbpq_*``), with ``SCE`` on ``scan_en``.
After global placement the flops are stitched by location into sixteen chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Order
   * - 0
     - every ``apb_clk`` flop
     - south to north
   * - 1 to 15
     - the ``clk`` flops, cut by x into fifteen strips of equal count
     - north along the strip's western half, south along its eastern half

``scan_in[i]`` drives the first flop's ``SCD``, each ``Q`` drives the next ``SCD``, and ``scan_out[i]`` is driven by an
AND of ``scan_en`` and the last ``Q``. Where a chain would end on a first synchronizer stage (a flop named
``stage1``), its last two flops trade places.

Clock tree
----------

``flow/cts.tcl`` builds the trees of ``clk`` and ``apb_clk`` from their pins on the south edge. The SRAM clock pins
are taken off the net first, so that the tree builder does not balance them with the registers. For ``clk``,
``flow/clock_structure.tcl`` then builds the structure that the plan's clocking chapter gives:

#. It finds the cache banks and the upper window buffer by master and name, takes the cache block, the street and the
   pin channels from their outlines, and takes the keep-out as the largest placement blockage.
#. Each register clock pin and clock gate input of ``clk`` is given to a region by its place, and each region gets a
   root buffer (``sg13g2_buf_16``) that drives all of its pins, inserted at the region's root point.
#. Each SRAM clock pin gets its own ``sg13g2_buf_4`` in the first row outside the macro halo in front of the pin, so
   the Metal2 stub into ``A_CLK`` lies on a leaf net. The leaves of each region hang on an SRAM root
   (``sg13g2_buf_16``). The two channel regions' SRAM roots stand beside the channel root at the cache's east edge,
   so that the leaves are reached along the channel, and the others at the mean place of their leaves, moved out of
   the street and the keep-out's clearance.
#. The three hubs and the port's root buffer are inserted in front of the region roots and the SRAM roots, each hub
   driving the roots of its regions.
#. The rows are legalized, and placement blockages are set over the street and over the keep-out grown by 20 um.

The trunk cells, the two channel roots, the SRAM branches and their nets are marked as not to be touched, so that
the tree builder keeps them, and it builds the region trees and the gated trees below the region roots. It may size and
move the other six region roots to balance the regions, but the blockages keep every cell that it places out of the
street and the keep-out's clearance. A channel root moved into the cache would draw the north hub's net up the street
(trial 08e). The blockages are then removed. The stage reports where each region root ended, its region, and whether it
lies in the street or the clearance, each region's register arrival range and mean, and each SRAM clock pin's arrival
against the register mean (``flow/sram_clocks.tcl``).

Leaf clusters drive eight pins at most, since Liberty's fanout limit of 8 holds for clock nets too. Every clock net that
drives another tree cell (a buffer or a clock gate) is a trunk net: it is routed on Metal4 and Metal5 only and gets the
rule ``clock_trunk`` with double spacing on both layers. The rule is given at the start of routing, because repair
after the tree fails on nets that already carry one. Leaf nets may use every signal layer.

The offset follows from the read path at the slow corner. The read takes 6.4 to 6.7 ns, 7.04 ns with the 5% derate,
and the period less setup uncertainty and the scan flop's setup (0.30 to 0.36 ns) leaves about 7.25 ns, so with no
offset about 0.21 ns remains for the wire to the flop at the pin edge. The aim is an offset of 0.8 ns, which leaves
about 1.0 ns. The same offset
covers the SRAM input hold (about 1.1 ns at the slow corner and 0.4 ns at the fast one, up to 1.38 and 0.64 ns at the
largest slews) less the launching flop's clock to output, and hold repair inserts delay cells for the rest. The
offset shrinks at the fast corner with the tree's own delay, which is why hold is repaired with both corners loaded.
With the SRAM roots one level above the register trees, the offset is about one tree depth below the region root.

Every buffer, inverter and clock gate on a trunk net then gets two free sites on each side
(``flow/clock_padding.tcl``), kept through routing and the ECO stage. A trunk net's via onto Metal4 needs the tracks
beside it free for the trunk rule's double spacing, and a packed row of clock gates and buffers leaves none there.

After the tree the functional SDC is read again with ``clock_tree_built`` set, so that clocks are propagated
and the port budgets follow the tree. Setup is then repaired at the slow corner and hold at both, with a hold margin
of 0.1 ns.

The tree's figures below come from two runs. Run 03's are the flow's own estimate after the tree, from placement.
Run 06's are sign-off's, on the extracted release layout, with latency as the mean arrival at the registers and skew as
sign-off's clock skew figure, in the shift mode, where every register is counted. The SRAM offsets are those of
``make sram-timing`` on sign-off's layout and parasitics.

.. list-table:: Clock tree at the slow corner
   :header-rows: 1

   * - Figure
     - ``clk``, run 03
     - ``clk``, run 06
     - ``apb_clk``, run 03
     - ``apb_clk``, run 06
   * - Sinks
     - 14,745
     - 14,745
     - 418
     - 418
   * - Latency
     - 1.81 to 1.91 ns
     - 2.07 ns
     - 0.64 to 0.66 ns
     - 0.82 ns
   * - Skew
     - 0.10 ns
     - 0.46 ns
     - 0.01 ns
     -
   * - SRAM clock offset against the register mean
     - 0.30 to 0.82 ns
     - 0.44 to 0.94 ns
     -
     -

The offsets fall short of the aim where no trunk net with a free load lies near the pin. In the release run they span
0.44 to 0.94 ns at the slow corner, 0.24 to 0.62 ns at the typical and 0.14 to 0.43 ns at the fast one, since the
tree's own delay shrinks with the corner. The slack into and out of the SRAM pins stays positive in both modes at
every corner:

.. list-table:: Worst slack at the SRAM pins, release run (``make sram-timing``)
   :header-rows: 1

   * - Mode and corner
     - Into the pins, setup
     - Into the pins, hold
     - From the pins, setup
     - From the pins, hold
   * - func slow
     - 0.532 ns
     - 0.367 ns
     - 0.936 ns
     - 3.950 ns
   * - func typical
     - 3.389 ns
     - 0.218 ns
     - 3.624 ns
     - 2.275 ns
   * - func fast
     - 4.961 ns
     - 0.117 ns
     - 5.147 ns
     - 1.321 ns
   * - shift slow
     - no timed path
     - no timed path
     - 33.123 ns
     - 3.950 ns
   * - shift typical
     - no timed path
     - no timed path
     - 35.812 ns
     - 2.275 ns
   * - shift fast
     - no timed path
     - no timed path
     - 37.334 ns
     - 1.321 ns

The plan's offset is therefore restated as at least 0.4 ns at the slow corner, aimed at 0.8 ns, with positive slack
into and out of every SRAM pin. In the shift mode no timed path ends at an SRAM input.

Routing
-------

``flow/route.tcl`` routes signals on Metal1 to Metal5 and trunk clock nets on Metal4 and Metal5. The layer range
that ``set_routing_layers -clock`` gives did not reach every trunk net in run 03, the first routed layout, so each trunk
net is also held to Metal4 and Metal5 by the router's own per-net command, in a hook that ``tools/tools.mk`` names
(``ROUTE_HOOK``). The global router keeps part of each layer free for the detailed router:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Capacity held back
   * - Metal2
     - vertical
     - 50%
   * - Metal3
     - horizontal
     - 15%
   * - Metal4
     - vertical
     - 10%
   * - Metal5
     - horizontal
     - 5%, on top of the reserved tracks and the straps

Metal3 and Metal5 are the only horizontal layers free along the cache channels, since the banks block Metal1 to Metal4
over their whole area. No signal wire may reach a reserved Metal5 track, which is blocked from the floorplan on.

After global routing, slew, capacitance, setup and hold are repaired on the global routes with both corners loaded.
Slew and capacitance keep 20% of each limit in hand, because sign-off extracts the slow corner with 12% more
capacitance than the flow's rules give. Antenna violations are mended with ``sg13g2_antennanp`` diodes at a ratio
margin of 30%. The rows are then filled with ``sg13g2_fill_*`` cells alone, since decap cells break rule M1.b, and the
detailed router runs for at most 45 minutes. Vias from Metal1 to Metal3 are held inside their pins, so that a clock
pin is reached by its via stack and not by a Metal1 jog to a via beside the cell. The database and DEF are written
before parasitics are extracted, because extraction drops the router's patches.

The stage's last timing (``flow/final_timing.tcl``, also at the end of the ECO stage) is set up as sign-off's. Every
stage takes the via resistances of the technology LEF (20 ohm a cut), where the platform's wire values give a tenth of
that. The layout is extracted once with the platform's rules into ``route.spef``, and a copy for each corner scales
the capacitance as sign-off does (1.12 at the slow corner, 0.88 at the fast), with the resistance nominal. Each copy is
read for its own corner, and the SDC is read again after extraction, since it picks the reference register of the port
budgets from the clock arrivals when it is read. On run 07's layout this timing gave setup at the slow corner
0.104 ns below sign-off's (-0.214 against -0.111 ns) and hold at the fast corner within 2 ps. The rest of the setup
difference is the flow's extractor, which gives 3% more capacitance on data nets and 5% more on clock nets than
sign-off's. The flow's slow setup slack is therefore read as up to 0.11 ns below sign-off's.

ECO
---

``flow/eco.tcl`` reads the routed database with the route stage's parasitics of each corner and counts the endpoints
that miss setup or hold, the slew and capacitance violations and the antenna violations. If the route left no router
violation and any of these is found, a repair round follows: fillers are removed, slew and capacitance (with the
same 20% in hand), setup and hold are repaired inside an incremental global route, and the new and resized cells are
legalized while every unchanged cell is locked in place. The wires of every net whose pins changed or moved are
destroyed, antennas are repaired, the rows are filled again and the detailed router finishes the touched nets. If the
router leaves violations, the wires of the nets that its report names are destroyed and routed again, up to twice, and
antenna violations left after that are bridged on higher metal and routed again. The layout is then extracted again as in the last timing, and a second round follows on the same terms,
because the first round's new wires can leave a detour that breaks the slew limit (trial 08e: 3 slew and 2
capacitance misses after the first round, none after the second). Otherwise the database passes unchanged.

The router keeps the trunk rule's double spacing from other wires but only single spacing from a blockage, so a trunk
wire can land on the track next to a reserved strip, 0.22 um from the wire assumed on it where 0.42 um is needed. The
stage then finds every Metal5 shape of a trunk net within double spacing of a reserved strip, widens that strip by one
track on both sides over the shape and 5 um beyond it, destroys the net's wires and routes it again inside an
incremental global route. Signal wires on the two tracks inside the window move with it. The windows are removed after
each round, and up to three rounds run. A round that leaves router violations is routed once more without its windows,
and a violation left after that stops the stage. The stage also counts the trunk nets' wire segments on Metal2 and
Metal3, which the rule report judges.

Up to run 07 the stage also routed again every trunk net with a Metal2 or Metal3 jog, inside windows on those layers,
in rounds shared with the reserved-strip windows. In run 07 those rounds moved one trunk net into the street between
the bank columns, and the detour made sign-off's setup miss of 0.111 ns. With the clock structure of run 08 the trunk
keeps out of the street, and the jog rounds were removed. Widening every reserved strip for every net from the
floorplan on was weighed at global route and rejected:

.. list-table:: Global route of the same clock tree database
   :header-rows: 1

   * - Reserved strips
     - Metal5 capacity
     - Overflow (tracks over capacity)
     - Tightest area
   * - three tracks, as now
     - 1,033,957
     - 8,441
     - 143%
   * - five tracks, for every net
     - 594,072
     - 12,289
     - 192%, at the street between the bank columns

Routing the trunk nets alone against the widened strips and the signals afterwards was tried as well. The detailed
router's second call then started from 63,768 violations and stood at 35,043 after two iterations, so it was stopped.

Last, the stage lists every clock net that drives more than eight pins (antenna diodes aside), since sign-off's
electrical check holds clocks to Liberty's fanout limit of 8. ``make final`` copies the result to ``final.odb`` and
``final.def`` and streams the GDS.

Landing ECO
-----------

The landing ECO is a metal-only ECO on release 1.1's routed layout, which ``make`` rebuilds with the flow unchanged,
and its result is release 1.2.
It mends the clock landings that the rule report counts: a via stack on a clock tree cell's pin whose Metal1 to Metal3
wiring reaches beyond the minimum-area landing of one cut. Most are a Via2 on the pin and a Via3 one or more Metal4
steps away, joined by a Metal3 jog, because the Metal4 over the pin is taken within double spacing, mostly by another
trunk passing over the cell or by the same cell's other stack (``make clock-landings`` gives the cause of each).
``make landing`` builds it, and the hand-off views, sign-off and the own checks read it unless ``RELEASE=final``.

Scope. ``make landing-scope`` derives, once and before any round, the nets that the ECO may route again, and writes
them to ``flow/landing_scope.txt`` (generated, committed, with the digest of the final DEF that it came from; the ECO
fails on any other final layout). ``flow/landing_scope.tcl`` takes the nets of the counted shapes from the rule report,
the nets whose wire blocks each landing's straight via stack from the clock landing report, and every trunk-rule net
with Metal4 or Metal5 wire within its double spacing of a landing's window or pin. On release 1.1 that is 65 nets: 26
with counted shapes, 17 blockers and 22 neighbours. The frozen table's rerouted-net goal is that count.

Rounds. ``flow/landing_eco.sh`` runs up to four rounds. Each round reads the last rule report, which prints every
offender (``RULE_SHOWN=all``), and routes again the nets that it names together with the scope's blockers of their
landings; from the second round on, with few landings left, the scope's neighbours of those landings are routed too.
A net with a counted shape outside the scope stops the stage. These nets are routed whole, in a scratch DEF written by
``flow/landing_def.py hold``, in which they have no wiring and every other signal net is a special net whose wires,
vias and patches are fixed shapes, so the router cannot move them; the held nets that had the trunk rule are listed.

A net listed in ``flow/landing_cut.txt`` keeps its wiring instead. Only the wiring below Metal4 that joins each of its
counted shapes, directly or through other wires, patches and vias below Metal4, and the Via3 cuts from it up to
Metal4, is taken off (``landing_def.py cut``), and a second step routes those landings alone, on the layout that the
whole routes left, in a scratch DEF where the listed nets keep their wiring as routable nets and every other net is
held. It runs without global routing, so that the router only closes the opens, and its trunk on Metal4 and Metal5,
with the delays to its branches, stays as it was. The list holds ``clknet_0__001233_``: routed whole in run 10, it
grew by 776 um, and one of its branches then clocked the reader's ``fill_entry`` flops 0.2 ns later, which missed
hold at the fast corner. A cut landing that the router leaves with a violation is not spliced, so its net keeps the
wiring it had.

``flow/landing_route.tcl`` lays routing obstructions:

* beside each landing counted so far, on the counted shape's layer, on the side where the shape leaves its pin, from
  where a minimum-area landing on a cut at the pin's edge would end plus the spacing (the cut and its end enclosure
  from the technology's default via onto that layer), 2 um long and across the pin, cut back where it would cover a
  pin of another net routed in the step; other counted shapes get an obstruction over the shape, and trunk wires near
  a reserved strip get the reserved ECO's window;
* over each Metal4 and Metal5 wire and via landing of a held trunk-rule net, grown by the rule's spacing: a special
  net keeps no non-default rule, and a routed wire written as TAPER keeps no spacing to a blockage (one stood 10 nm
  from a blockage in a trial), so the grown shape keeps every routed wire at the held trunk's double spacing. For the
  cut landings only the shapes within 10 um of a counted shape are grown, and only those that stay a layer's spacing
  clear of the wiring that the cut nets keep, which already lies at the rule's spacing from them and which a grown
  shape would make the router rip up;
* over each reserved Metal5 strip, widened the same way for the whole routes, so that a routed wire keeps double
  spacing from its tracks, and as it is for the cut landings, whose kept wiring already keeps it.

The routed nets run on Metal4 and Metal5 alone (``-bottom_routing_layer``), and below them only to reach their pins,
so that a landing's stack ends on its pin. The detailed router stops after ten passes, because a violation that it
cannot settle otherwise makes it rip up and lead round every routed net for dozens of passes. A violation between a
whole-routed net and other wiring stops the stage (those among the fixed shapes belong to the scratch layout, and
those against an obstruction go with it). ``tools/taper_places.sh`` reads from each step's log the places at which
the router could not keep a routed net's double spacing and wrote its wire there as TAPER. The routed nets' wiring is
spliced into the layout (``landing_def.py splice``) and the rule report reads it.

Timing guard. Each round's layout is extracted (``flow/landing_extract.tcl``) and timed by ``flow/landing_timing.tcl``
in four sessions, one for each corner and mode (slow and fast, func and shift), since a session with both corners
mixes a generated clock's latency. The guard line gives the worst setup at the slow corner and the worst hold at the
fast one over both modes, the wire length of the nets routed so far against release 1.1's, and the largest change of
a register's clock arrival against release 1.1 at each corner. The guard fails on negative setup or on hold below
5 ps: the flow's hold read 1 ps below sign-off's on release 1.1 (+0.098 against +0.099 ns) and 7 ps below it on run
10's landing ECO (-0.010 against -0.003 ns), and single endpoints differed by up to 2 ps on run 07's layout. A round
stands only if it lowers the sum of the report's four counts, no step wrote a TAPER place and the guard passes;
otherwise the layout before it is the ECO's and the rounds end, since a round on the same layout would repeat it.

Check. ``flow/landing_eco.tcl`` reads the spliced layout in a new session. The detailed router must find nothing to
mend on it and no antenna violation may be left; ``landing_def.py moved`` then compares every net's wiring after that
route with the spliced layout, and the stage fails on any change, such as a held trunk wire written as TAPER where a
routed wire took its double spacing (on run 09's layout it names 9 nets and 13 added TAPER statements), and when the
check route's log gives any TAPER place. The layout is saved as ``landing.odb`` and ``landing.def``, timed as the
route stage's last timing, and judged by the timing guard; a layout that fails the guard is deleted and the stage
fails. The rounds run at four threads whatever ``THREADS`` is, because the router repeats its result only at a fixed
thread count.

``signoff/vp8_inter_eco.toml`` signs the ECO off with the same limits and sources as the release configuration, which
share ``signoff/vp8_inter.design.toml``. Its frozen table starts from ``final.def`` and keeps the ports, netlist, clock
tree, placement, base layers, pins, pin order and outline, and the wires and vias on TopMetal1 and TopMetal2. Its goals
allow no cell added, removed, resized or moved, and at most 65 nets routed again, the scope.

GDS
---

``flow/stream.py`` runs in KLayout. It reads ``final.def`` with the technology, cell and SRAM LEF files and the
platform's layer map, and takes every cell's layout from the kit's GDS files, so LEF geometry only places them. Pins
go to datatype 2 and their labels to datatype 25, as the layer map gives. The script fails if the DEF gives more than
one top cell or a placed cell has no layout. ``make landing`` streams ``landing.def`` the same way into
``landing.gds``.

Pictures
--------

``make doc-pictures`` draws three pictures of the final layout into ``doc/``. ``flow/picture_units.py`` reads the
final DEF in OpenROAD's Python and draws the die, the macros, the keep-out in outline and the standard cells, with
fill, the grid and the wires left out. Each pixel takes the colour of the unit that holds most of the cell area in it,
shaded by the cell density. Flops and clock gates keep their unit's hierarchical name through synthesis, and so do
most nets. A gate with a generated name takes the unit that most of its neighbours have, over nets of up to 24 pins,
and a cell that reaches no named neighbour counts as clock tree. The README's picture (``doc/layout.png``) is drawn
at 4 um a pixel and the placement picture (``doc/placement.png``) at 2 um.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Colour
   * - Predictor
     - ``u_mv_pred``, ``u_hdr_skid``, column store SRAMs
     - blue (31, 119, 180)
   * - Fetcher
     - ``u_ref_fetch``, ``u_ar_skid``, ``u_r_skid``
     - orange (255, 127, 14)
   * - Assembler
     - ``u_win_asm``, cache bank SRAMs
     - green (44, 160, 44)
   * - Filter lanes
     - ``u_pred_path.g_lane``, ``u_pred_path.u_filter_seq``
     - purple (148, 103, 189)
   * - Window buffer
     - ``u_pred_path.u_win_buf``, ``u_pred_path.u_desc_fifo``, window buffer SRAMs
     - brown (140, 86, 75)
   * - Output sequencer
     - ``u_pred_path.u_out_seq``, ``u_pred_skid``
     - pink (227, 119, 194)
   * - Control
     - ``u_apb_regs``, ``u_cfg_sync``, ``u_core_reset``, ``u_apb_reset``
     - olive (188, 189, 34)
   * - Clock tree and the rest
     - ``clkbuf*``, ``clkload*``, ``sram_clock_leaf*``
     - grey (127, 127, 127)

Macros are drawn in a light shade of their unit's colour with a dark outline, and the keep-out as a red outline on
white. The die is light grey where no cell lies.

The congestion picture (``doc/congestion.png``, 2.5 um a pixel) is drawn by the same script from the route stage's
global router report (``build/vp8_inter/congestion.rpt``). It marks each gcell of 7.2 um that the router left over
capacity, by the tracks over capacity in both directions added: yellow for 1 or 2, orange for 3 to 5, red for 6 to 11
and dark red for 12 or more. The cells are grey and the macros white. The report comes from the global route before
repair and detailed routing, so it shows where the detailed router had the least room.

The pictures now in ``doc/`` were drawn from run 08's final DEF by the script of ``make doc-pictures``. There, 13
of the 106,292 cells reach no named neighbour. The fetcher's cells spread over most of the region north-east of the
keep-out that the floorplan table gives the assembler, while the assembler's own cells lie in the street between the
cache columns and along the lower cache channel. Part of the lanes sit east of the keep-out, between it and the output
sequencer. The regions guide placement and are not fences. The route stage's global route of that layout left 2,163
gcells over capacity, by 7,690 tracks in all (release 1.0: 2,350 and 8,175). They lie in the 80 um street between the
bank columns, most of them at its crossings with the cache channels, along the cache's east edge where the channels
open, and in the narrow strips beside the macros at the west and east die edges.

.. figure:: placement.png

   Standard cells by unit, macros and the keep-out

.. figure:: congestion.png

   Gcells over capacity in the route stage's global route

Hand-off views
--------------

``make handoff`` writes the following into ``build/vp8_inter/handoff/``, from the landing ECO's layout
(``RELEASE`` in the Makefile names it):

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``vp8_inter.gds``
   * - Abstract
     - ``vp8_inter.lef``, with the reserved Metal5 strips, the keep-out and TopMetal2 left open
   * - Timing models
     - ``vp8_inter_slow.lib``, ``vp8_inter_typical.lib``, ``vp8_inter_fast.lib``
   * - Routed netlist
     - ``vp8_inter.v``, without fill cells
   * - Parasitics
     - ``vp8_inter_slow.spef``, ``vp8_inter_typical.spef``, ``vp8_inter_fast.spef``
   * - Constraints
     - ``vp8_inter.func.sdc``, ``vp8_inter.shift.sdc``

Each Liberty view is written in a session of its own with one corner loaded, because a session with several corners
gives the fast view the slow corner's clock to output. The views read the SDC without its ``set_driving_cell`` lines,
which would otherwise count the port driver into every arc. Each corner's parasitics are extracted as sign-off extracts
them. The integration chapter gives the corner and mode of each view, what it rests on and what the chip provides.

Sign-off inputs
---------------

The static drop is computed with the supply fed where the chip's TopMetal2 straps cross the block's TopMetal1 straps.
The chip's straps are assumed horizontal, one of each net every 100 um, VDD first at 25 um above the die's lower edge
and VSS 50 um above each VDD strap. ``flow/power_sources.tcl`` lists each crossing of a strap with a TopMetal1 strap of
the same net in ``signoff/vp8_inter.sources.toml``, which ``make`` rewrites from the final layout and which
``signoff/vp8_inter.toml`` and ``signoff/vp8_inter_eco.toml`` include. The landing ECO leaves the grid as it is.

Checks
------

``scripts/check_floorplan.tcl`` reads a DEF with OpenROAD commands and fails on any of the following:

- a die whose width to height differs from 1.3 by more than 0.01;
- no keep-out blockage of at least 300 um centred at 60% and 40% of the die within a site and a track, a routing
  layer without a blockage there, or any instance, row or grid shape inside it;
- a number of SRAMs other than 15, an SRAM that is not fixed, stands in another orientation than R0 or MX, leaves the
  die, overlaps another, or has a macro or the die edge within 55 um in front of its pin edge;
- a pin on the wrong edge or stretch, or on a layer other than Metal2 to Metal4;
- ``clk`` or ``apb_clk`` without a pin shape, or with a shape on another layer than Metal4;
- a reserved Metal5 strip without a blockage across the die, or a grid shape or via pad on Metal5 that overlaps a
  reserved strip (from half a pitch below track 3 to half a pitch above track 5);
- a grid shape on TopMetal2 or a signal wire above Metal5;
- a utilization of cells and macros over the core less the keep-out outside 50% to 56% at the floorplan, or 50% to
  62% after placement;
- after placement, a cell with five or more signal pins in its LEF that has a neighbour within one site;
- after placement, a chain that does not run from ``scan_in[i]`` through ``SCD`` and ``Q`` (buffers allowed) to an AND
  of ``scan_en`` that drives ``scan_out[i]``, a chain that mixes clocks or ends on a ``stage1`` flop, chain 0 on
  another clock than ``apb_clk``, or a scan flop in no chain or in two.

``make check`` runs it on the floorplan and placed DEF files.
