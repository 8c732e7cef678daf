Plan
====

``vp8_inter`` is the inter-prediction engine of the web-video decoder SoC. It takes macroblock headers from entropy
decode, predicts each inter macroblock from the last, golden or altref frame and sends the predicted samples to
reconstruction. It is built on IHP SG13G2 with the sg13g2_stdcell library and fifteen single-port SRAMs, timed at
128 MHz at the slow corner (1.08 V, 125 C), and implemented flat as one level. The ports, registers and ordering rules
are in the interface chapter; this chapter is the specification of the implementation.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Motion-vector predictor
     - ``mv_pred``
     - Parses header beats, forms near, nearest and best from the above, left and above-left macroblocks, resolves
       splits to 4x4 blocks, derives chroma vectors and issues one block command a block
   * - Reference fetcher
     - ``ref_fetch``
     - Command queue, 64 tile tags in flops, lookup with pinning and replacement, window queue, miss queue and AXI4
       read master
   * - Window assembler
     - ``win_asm``
     - Reads 24-pixel rows from the eight cache banks, bank mux, rotator and edge replication, writes the window buffer
   * - Filter lanes
     - ``filter_lane`` x ``LANES`` under ``pred_path``
     - Separable six-tap and bilinear filters, quarter-pixel luma and eighth-pixel chroma
   * - Output sequencer
     - ``out_seq`` under ``pred_path``
     - Collects lane results into 4x4 blocks and drives the prediction stream
   * - Control
     - ``apb_regs``, ``cfg_sync``
     - Registers in the APB domain, commit, reload and status handshakes to the core

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_sp``, ``clock_gate``, ``sync_2ff`` and
``reset_sync``, and every valid/ready port has a ``skid_buffer``. The unit chapters (``doc/units``) give each unit's
pipeline and tables.

Data flow
---------

The predictor turns each inter macroblock into prediction blocks: one 16x16 luma block and two 8x8 chroma blocks, or
sixteen 4x4 luma and eight 4x4 chroma blocks for a split macroblock. Each block command carries its position and its
vector in 1/8 pixel of its plane. It runs ahead of the fetcher through a four-entry command queue.

The fetcher turns a block into a window: (N+5) x (N+5) pixels starting two pixels above and left of the block for the
six-tap filters, or (N+1) x (N+1) starting at the block for the bilinear ones. A window needs at most six tiles of
32 x 16 pixels (21 rows span three tile rows and 24 pixels two tile columns). The lookup stage resolves one tile row
of a window a cycle, comparing both tile columns against all 64 tags, allocates and fills on a miss, and pins every
resolved entry. The window then waits in an eight-entry window queue with its resolved entries, and the assembler
computes bank addresses from them without a second compare. A pin is released when the window's last row has been
issued, and only unpinned entries are replaced. Eight queued windows pin at most 48 entries, so a victim is always
free. A frame marker travels down the command queue, and the fetcher switches frame size and version only when it
arrives. At the marker every tag becomes unmatchable for later lookups, while entries pinned by older windows keep
their data until released.

A cache hit takes six cycles from lookup to window-buffer write, with the window queue bypassed when it is empty:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 1
     - tag compare and hit select for one tile row of the window (two tile columns against 64 tags)
   * - 2
     - bank addresses and enables formed from the resolved entries, captured by the SRAMs' own input registers
   * - 3
     - SRAM read, data registered at each bank's pin edge
   * - 4
     - bank mux, eight banks to four word slots
   * - 5
     - rotator and edge replication to 24 pixels
   * - 6
     - window-buffer write of the row's first 16 pixels

A window-buffer entry holds 16 pixels. A row wider than 16 pixels (six-tap luma 21, bilinear luma 17) takes two
entries in consecutive cycles, so the assembler accepts such rows every other cycle. A macroblock's windows fill one
half of the window buffer: 68 entries unsplit (42 + 13 + 13) and 216 fully split (24 x 9), both within the 256 of a
half. The lanes read the other half.

Throughput
----------

Each lane holds one horizontal and one vertical filter unit, each giving one result per cycle. Lane l computes the
output columns c with c mod ``LANES`` = l, so a window row costs max(E, ceil(N / ``LANES``)) cycles, with E the
entries per row. The cycles of a macroblock are bounded by the larger of its window-buffer entries and its filter
results divided by ``LANES``, plus the pipeline fill.

.. list-table::
   :header-rows: 1

   * - Macroblock, six-tap
     - Entries
     - Horizontal results / ``LANES`` at 4, 8, 12
     - Bound at 8 lanes
   * - Unsplit
     - 68
     - 136, 68, 50
     - 68 plus fill (target 120)
   * - Fully split
     - 216
     - 216, 216, 216
     - 216 plus fill (target 240)

A fully split macroblock stays near 216 cycles whatever the lane count, because every one of its rows needs its own
window-buffer read. 1080p30 needs 244,800 macroblocks a second, 523 cycles a macroblock at 128 MHz. ``LANES`` is
set by the cell count (about 100,000 cells, logic cells aside from buffers and ties).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup, hold uncertainty
     - Domain
   * - ``clk``
     - 7.8125 ns (func), 40 ns (shift)
     - 0.23 ns, 0.05 ns
     - every unit but the register file
   * - ``apb_clk``
     - 20 ns (func), 40 ns (shift)
     - 0.6 ns, 0.05 ns
     - ``apb_regs``

The two clocks are asynchronous. Every crossing is a two-flop synchronizer of a level or data held stable under a
four-phase handshake, and every crossing path is bounded to one core period (7.8 ns). Each reset is asserted
asynchronously and released through ``reset_sync``; ``test_mode`` bypasses the synchronizers. The interface chapter
gives what each reset alone does and its minimum length.

Clock structure
~~~~~~~~~~~~~~~

The core clock is distributed by region. Every register clock pin and clock gate input on the ``clk`` net belongs to
one of eight regions, each with a root buffer, and the trunk from the ``clk`` pin to the region roots is built and
placed by script before the tree builder runs. The tree builder then builds each region's tree below its root, and the
trees behind the clock gates, balanced against each other. A gated register belongs to the region of its gate. The
regions follow the macros and the keep-out, so that no net above a region root needs the street between the bank
columns or the ground within 20 um of the keep-out.

The cache block is the outline of the eight banks and the upper window buffer (x 10 to 1659 um, from the window
buffer's lower edge at y 1058 um to the die's upper edge). Its channels lie between its macro rows: A between the
window buffer and banks 0 and 1, B between banks 0 and 1 and banks 2 and 3 (their pins face it), C between the two
bank pairs and D between banks 4 and 5 and banks 6 and 7 (pins facing). A place is given to the first region in this
list that holds it, so the regions tile the core:

.. list-table::
   :header-rows: 1

   * - Region
     - Area
     - Root
   * - ``channel_low``, ``channel_high``
     - the cache block, split halfway between the upper edge of channel B and the lower edge of channel D, and the
       street with it; ``channel_low`` also takes the strip between the keep-out and the window buffer above it
     - 20 um east of the cache block, in the middle of channel B and of channel D
   * - ``fetch_low``, ``fetch_high``
     - east of the cache block and above the keep-out's upper edge, split halfway between that edge and the die's
     - the mean of the region's sinks
   * - ``east``
     - east of the keep-out (east lanes, predictor)
     - the mean of the region's sinks
   * - ``lanes_west``, ``lanes_middle``
     - west of the keep-out, split at the street's axis
     - the mean of the region's sinks
   * - ``south``
     - below the keep-out, between its sides (control region)
     - the mean of the region's sinks

A root that would fall within 30 um of the keep-out or in the street is moved out of it. The cache channels are fed
from their east mouths along their own Metal5 tracks, because above the window buffer the banks block Metal1 to Metal4
on both sides of the street, and the street's Metal4 is needed for the channel data.

The trunk has three levels of ``sg13g2_buf_16``. The port's root buffer stands 20 um above the ``clk`` pin
(x 1847.5 um) and drives three hubs, each 60 um off a corner of the keep-out: the west hub at (1530, 685) um and the
east hub at (1950, 685) um below its lower edge, and the north hub at (1950, 1105) um above its upper right corner.
The west hub drives ``lanes_west`` and ``lanes_middle``, the east hub ``east`` and ``south``, and the north hub the two
fetcher regions and the two channel roots, and each hub also drives the SRAM roots of its regions. Every region root
is therefore the third buffer from the pin, and the regions start level. The trunk cells and nets, the two channel
roots and the SRAM branches are kept out of the tree builder and of repair. The tree builder may move and size the
other region roots to balance the regions, but not into the street or the keep-out's clearance, which are blocked
for its cells while it runs.

Every clock net above the leaf buffers, the nets from ``clk`` and ``apb_clk`` to their first buffers included, runs on
Metal4 and Metal5 only, at double spacing (0.42 um on Metal5), so both clock pins are on Metal4. On Metal5 such a wire
may only use the tracks that keep 0.42 um from the wire assumed on a reserved track: with track k counted from a row's
lower edge, those with k mod 9 of 7, 8, 0 and 1, at most two wires a row, and where a rail's via pad stands, track 7
alone. The router keeps double spacing from other wires but only single spacing from a blockage, so the rule is
enforced after routing: the ECO stage finds every trunk shape on Metal5 within double spacing of a reserved strip and
routes its net again with the strip widened by one track around it. Widening every strip by one track for every net
from the floorplan on was weighed at global route and rejected, because it took two tracks a row from the signals
(layout chapter, ECO). Above the region roots the trunk is three nets. Its east-west run 60 um below the keep-out has
the Metal5 of the lane field and the control region to itself, and its upright run to the north hub lies 60 um east of
the keep-out, where Metal4 is not over capacity (run 07's global route).

Clock gates and leaf buffers are placed with their registers by the tree builder and the placer, on the same side of
the macros as the registers. A gate whose registers spread over several regions keeps one gate, so its tree crosses
them: each filter lane's gate has 357 registers, spread up to 1.9 mm by placement, and its tree passes the keep-out.
Cloning such a gate for each region would change the netlist after the RTL freeze, and the lanes are not fenced, so
these trees stay as the tree builder makes them.

Each SRAM clock pin has its own leaf buffer (``sg13g2_buf_4``) beside it, so the stub into the pin lies on a leaf
net. The leaves of the region in front of the pin edges hang on an SRAM root (``sg13g2_buf_16``) that its hub drives
beside the region root, so the SRAMs are clocked about one register-tree depth (0.7 to 0.9 ns) before their registers.
The banks' SRAM roots stand beside the channel roots, so their wires run along the channel.

The ``apb_clk`` tree is one region, the control region under the south pins, built by the tree builder from the
``apb_clk`` pin. In run 07 its cells spanned x 1451 to 2019 um and y 23 to 386 um, 359 um below the keep-out.

The budget for the tree is derived from the setup and hold margins at the slow and fast corners. For a path between
two registers, setup slack is the period less the uncertainty (7.8125 - 0.23 ns), the data delay, the skew between
capture and launch, and the derate on the clock paths beyond their common point. Sign-off's 5% derate counts on both
sides, so it costs 0.1 times the latency beyond the common point. Between regions the common point is a hub or the
port root, about 0.45 ns from the pin, so a latency of 2.0 ns costs 0.155 ns. Release 1.0's worst paths had 0.26 ns of
slack with a latency of 2.07 ns and a register skew of 0.46 ns, so a tree that keeps latency at 2.0 ns and skew at
0.40 ns leaves them at least as much. Hold is repaired by the flow at both corners with the same derate (the SDC sets
it) and a margin of 0.1 ns, so skew at the fast corner costs delay cells, not misses. Region means within 0.15 ns of
each other keep that cost small between neighbouring registers in adjacent regions.

.. list-table::
   :header-rows: 1

   * - Figure at the slow corner
     - Budget
   * - Insertion delay to the registers of ``clk``
     - 2.0 ns at most
   * - Register skew of ``clk``
     - 0.40 ns at most
   * - Spread of the region means
     - 0.15 ns at most
   * - SRAM clock offset against the register mean
     - at least 0.4 ns, aimed at 0.8 ns

The SRAM clocks arrive earlier than their capture flops' clocks, because the 512x64 read takes 6.4
to 6.7 ns at the slow corner. With 5% derate the read arrives 7.04 ns after the SRAM's clock edge, and the period less
setup uncertainty and the scan flop's setup (0.30 to 0.36 ns in Liberty) leaves about 7.25 ns, so without an offset
0.21 ns remains for the wire to the flop. An offset of about 0.8 ns brings that to about 1.0 ns. The same offset covers most of the SRAM input hold (about 1.1 ns slow,
0.4 ns fast, up to 1.38 and 0.64 ns at the largest slews), and delay cells cover the rest. The feeds that the tree
offers near each SRAM gave 0.44 to 0.94 ns at the slow corner in the release run, and there the read paths still kept
0.94 ns of setup slack and the paths into the SRAM pins 0.53 ns of setup and 0.12 ns of hold slack at worst over the
three corners. The offset is therefore specified as at least 0.4 ns at the slow corner, aimed at 0.8 ns, with positive
setup and hold slack into and out of every SRAM pin in both modes at every corner. Clock gates with a
test enable (``sg13g2_slgcp_1``, test pin on ``scan_en``) gate each lane and each unit's pipeline groups.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside budget
     - Inside
   * - Header stream
     - east, lower half
     - 3.5 ns
     - skid buffer at the pins, 4.08 ns left less uncertainty
   * - Prediction stream
     - east, upper half
     - 3.1 ns
     - skid buffer at the pins
   * - AXI4 read master
     - north, x 2.30 to 2.94 mm
     - 4.3 ns, 50 fF
     - skid buffers at the pins; fill data registered again before the cache channels
   * - APB3, test
     - south
     - 8 ns
     - registered at the pins

Timing exceptions
-----------------

Each mode's SDC holds the case analysis and the path exceptions below, and no other path is cut or relaxed. Sign-off
counts 16 of them over both modes and 6,193 endpoints covered by the path exceptions, the sum of the endpoint column
(exceptions check, slow corner, run 04). Case analysis has no endpoint count there. The two clocks are asynchronous,
so every bound between them is one core period, 7.8 ns, without clock latency.

.. list-table::
   :header-rows: 1
   :widths: 6 18 14 18 7 22 15

   * - Mode
     - Constraint
     - From
     - To
     - Endpoints, run 04
     - Reason
     - Covered by
   * - func
     - ``set_case_analysis 0``
     - ``test_mode``
     - every pin it reaches
     -
     - The chip holds test mode low in operation, which removes the reset bypass and the SRAM disable from timing.
     - bench, scan data driven in every run
   * - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - every pin it reaches
     -
     - The chip holds scan enable low in operation, which holds the clock gates' test enables and the ``scan_out``
       gates constant. The scan data pins inside the flops are still timed, hence the setup cut below.
     - bench, scan data driven in every run
   * - func
     - ``set_false_path -setup``
     - ``scan_in[15:1]``
     - scan data pins of the first flop of chains 1 to 15
     - 15
     - With ``scan_en`` low no register takes scan data. The ports' 8 ns input delay would otherwise be timed into
       those pins against ``clk``. Hold stays timed.
     - bench, scan data driven in every run (within ``clk``)
   * - func
     - ``set_max_delay 7.8 -ignore_clock_latency``
     - ``rst_n``, ``apb_rst_n``
     - the reset synchronizers
     - 6
     - Both resets are asserted asynchronously and released through ``reset_sync``, so only their arrival is bounded.
     - sign-off crossings, reset scheme; bench runs ``core_reset``, ``apb_reset``, ``resets``
   * - func
     - ``set_false_path -hold``
     - ``rst_n``, ``apb_rst_n``
     - the reset synchronizers
     - 6
     - as above
     - as above
   * - func
     - ``set_max_delay 7.8 -ignore_clock_latency``
     - ``clk`` registers
     - ``apb_clk`` registers
     - 101
     - Commit and status acknowledges and the reload request pass ``sync_2ff``, and status data is held stable under its
       four-phase handshake.
     - sign-off crossings, synchronizer and qualified schemes; bench runs ``commit``, ``apb_reset``
   * - func
     - ``set_false_path -hold``
     - ``clk`` registers
     - ``apb_clk`` registers
     - 101
     - as above
     - as above
   * - func
     - ``set_max_delay 7.8 -ignore_clock_latency``
     - ``apb_clk`` registers
     - ``clk`` registers
     - 278
     - Commit and status requests pass ``sync_2ff``, and the shadow registers are held stable while the commit is
       pending.
     - as above
   * - func
     - ``set_false_path -hold``
     - ``apb_clk`` registers
     - ``clk`` registers
     - 278
     - as above
     - as above
   * - shift
     - ``set_case_analysis 1``
     - ``test_mode``
     - every pin it reaches
     -
     - Shift runs with test mode high, which bypasses the reset synchronizers and disables the SRAMs. ``scan_en``
       stays free, so its tree is timed.
     - scan flush through every chain
   * - shift
     - ``set_max_delay 7.8 -ignore_clock_latency``
     - ``rst_n``, ``apb_rst_n``
     - the reset pin of every flop with a reset
     - 2,325
     - Test mode takes the resets straight from the pins, past the synchronizers. Both are held inactive while
       shifting.
     - listed in sign-off's crossings with this reason, not verified there; the scan flush holds both inactive
   * - shift
     - ``set_false_path -hold``
     - ``rst_n``, ``apb_rst_n``
     - the reset pin of every flop with a reset
     - 2,325
     - as above
     - as above
   * - shift
     - ``set_max_delay 7.8 -ignore_clock_latency``
     - ``clk`` registers
     - ``apb_clk`` registers
     - 101
     - as in ``func``
     - as in ``func``
   * - shift
     - ``set_false_path -hold``
     - ``clk`` registers
     - ``apb_clk`` registers
     - 101
     - as in ``func``
     - as in ``func``
   * - shift
     - ``set_max_delay 7.8 -ignore_clock_latency``
     - ``apb_clk`` registers
     - ``clk`` registers
     - 278
     - as in ``func``
     - as in ``func``
   * - shift
     - ``set_false_path -hold``
     - ``apb_clk`` registers
     - ``clk`` registers
     - 278
     - as in ``func``
     - as in ``func``

Only the setup cut from the core scan inputs lies within one clock. The testbench holds ``test_mode`` and ``scan_en``
low and drives ``scan_in[15:1]`` with a new pseudo-random value in each core cycle, and every run fails if
``scan_out`` is ever nonzero. A register that took scan data while ``scan_en`` is low would then fail the bench's own
checks. On the RTL this only confirms the functional mode, since the chains are stitched in the layout. The stitched
netlist is exercised by sign-off's gate simulation of the final layout, which runs the same bench. With the scan data
driven, the twelve bench runs pass in Verilator and the ``workload``, ``protocol`` and ``core_reset`` runs in the
four-state simulator. With ``scan_en`` tied high in a scratch copy, the ``workload`` run
fails in Verilator.

Every other exception starts at a reset port or crosses between the two clocks, and the structure of each crossing is
checked by sign-off's crossings check.

Test
----

Every flop is a scan flop. Sixteen chains are stitched by location after global placement, one for the ``apb_clk``
domain and fifteen for ``clk``; no chain mixes clocks or ends on a synchronizer's first stage. ``test_mode`` bypasses
the reset synchronizers and disables the SRAMs. ``scan_out`` is gated by ``scan_en``, so it is constant in ``func``.
The shift constraints hold ``test_mode`` at 1 and leave ``scan_en`` free, so the scan-enable tree is timed.

Floorplan
---------

The die is a rectangle of width to height 1.3. Its core holds the synthesized cell area, scan flops included, and the
macro area at 55% utilization, with the keep-out added:

  core area = (cell area + macro area) / 0.55 + 0.09 mm2

The macros take 1.853 mm2 (eight 512x64 at 784.48 x 191.34 um, 0.1501 mm2 each, and seven 256x64 at 784.48 x 118.78 um,
0.0932 mm2 each). With the planned 1.8 mm2 of cells this gives 6.73 mm2, about 2.96 x 2.28 mm. The outline is fixed
at RTL freeze from the measured cell area. At twelve lanes the cells take 1.616 mm2 after the scan swap, which gives a
core of 6.397 mm2 (2884.32 x 2222.64 um) and, with margins of 7.68 um and 7.56 um, a die of 2899.68 x 2237.76 um (layout
chapter, Outline; 54.88% at the floorplan of run 04 by the project's utilization check).

The keep-out for the chip's process and temperature monitor is 300 x 300 um, centred at 60% of the width and 40% of the
height. It holds no cells, rows, macros, wires, vias or grid. All macros stand in R0 or MX, with their pin edge facing
the logic that uses them.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - Cache
     - 10 to 1659
     - 1202 to 2225
     - banks in two columns of four, as two facing pairs per column (R0 above, MX below) around a 112 um channel
       (118.6 um as placed in runs 03 and 04) that holds the fill data and the read-data flops at the pins, with an
       80 um street between the columns
   * - Upper window buffer
     - 10 to 1659
     - 1058 to 1177
     - two SRAMs in R0, pins facing down into the lane field, 13 um above the keep-out
   * - Lane field
     - 10 to 1590
     - 134 to 1058
     - filter lanes, west of the keep-out
   * - Lower window buffer
     - 10 to 1659
     - 15 to 134
     - two SRAMs in MX, pins facing up into the lane field
   * - Assembler
     - 1659 to 2260
     - 1202 to 2225
     - bank mux and rotator at the east mouths of both cache channels
   * - Fetcher
     - 2260 to 2890
     - 1900 to 2228
     - tags, miss queue and AXI master under the AXI pins (x 2250 to 2890)
   * - Output sequencer
     - 2260 to 2890
     - 1080 to 1900
     - beside the prediction pins
   * - Predictor
     - 2105 to 2890
     - 530 to 1060
     - beside the header pins, above the column store
   * - Column store
     - 2105 to 2890
     - 15 to 512
     - three SRAMs stacked, the top one facing the predictor
   * - Control
     - 1600 to 2100
     - 10 to 740
     - APB registers, synchronizers and test logic under the south pins

The regions guide placement and are not fences. The table is read off the floorplan of run 03 (die 2899.68 x
2237.76 um, keep-out x 1590 to 1890, y 745 to 1045).

The channels were first planned at 60 um. Each one carries the read data of four banks (256 bits after the flops at
the pins), their write data and addresses out of its east mouth, and the banks block Metal1 to Metal4, so only Metal3
and the free two thirds of Metal5 run along it. At 60 um about 860 nets had to leave each mouth across some 354
tracks, and the global route stayed over capacity (runs 02a, 02b and 02d). At 112 um with an 80 um street between the
bank columns, which is the only way upright through the cache, the layout routes with no violation (runs 03 and 04). The
street is still the global route's tightest place. In run 07 its busiest row needed 133 Metal4 tracks against 114
free (the global router's capacity on the 0.48 um track grid, after its reserve and the blockages), most of them
channel data and the assembler's own nets, and fewer than 4% of its Metal4 length was clock. The street can only be
widened by moving the east column east, since the west column stands at the die's edge. A street of 104 um was tried
in the flow of run 08 (trial 08b in the run record): the placer filled the wider street with more of the
assembler's cells, so the vertical overflow there only fell from 4,981 to 4,581 tracks, while the east window-buffer
SRAM then overhung the keep-out by 93 um instead of 69 um. The 13 um gap between the two then carried the clock nets
that pass north of the keep-out, and 341 clock shapes on Metal2 and Metal3 lay in the keep-out's ring after routing.
The street therefore stays at 80 um, and the detailed router closes it as in runs 03 to 07.
The read path runs west to east along the cache channels into the assembler, and its writes reach the window buffers
through the lane field's east side, so the 192-bit path passes north of the keep-out. Cells with five or more signal
pins (full adders, four-input muxes, complex gates, scan flops) get one site of padding on each side.

Power and routing layers
------------------------

Signals use Metal1 to Metal5. Metal5 is horizontal at a 0.42 um pitch with a track on every row boundary, so a 3.78 um
row holds nine. Counting track k from the lower edge of the first row, a track is reserved for the chip's feedthroughs
and the monitor's sense wires when k mod 9 is 3, 4 or 5, over the whole width of the die. Every Metal1 rail therefore
keeps six free Metal5 tracks around it for its via stacks. A minimum-width (0.20 um) wire is assumed on every reserved
track: a block shape keeps the Metal5 spacing that its own width requires from it (0.21 um up to 0.39 um wide, 0.24 um
above), and a clock wire keeps double spacing (0.42 um). A Metal5 strap centred on a rail may therefore be at most
1.84 um wide.

The grid uses Metal1 rails, Metal5 straps with via pads on the free tracks over the rails, and TopMetal1 straps, which
are the block's supply pins. Metal5 straps cross the SRAMs' Metal4 supply pins. TopMetal2 is left to the chip. The
static drop stays within 3% on VDD and on VSS with the grid fed where the chip's TopMetal2 straps cross the block's
TopMetal1 straps (integration notes), and every segment and via stays within the technology LEF's DC current limits
(2 mA/um on Metal5, 15 mA/um on TopMetal1).

Rule report
-----------

A script reads the routed database and counts four things, each of which must be zero: wire segments on Metal1 to
Metal3 of clock nets that drive another clock-tree cell (vias down to a pin and metal inside the pin shape are not
segments), instances of the padded cells with another non-filler instance within one site on either side, block
shapes on Metal5 closer to a reserved track's assumed wire than the spacing above, and objects of any kind that
overlap the keep-out.
