Design review
=============

The plan was given, with the statement of work, to reviewers who had no part in it. They worked concrete cases
through it and reported only faults that they could show. A second reading of the plan added five cases (S1 to S5). The floorplan changed after the first routes (wider cache
channels and a street between the bank columns), and that change was reviewed the same way (F1 to F8). The clock structure by region and a wider street were given to a
reviewer who had not worked on them, with the plan (C1 to C13).
The table keeps each fault, the fix now in the plan and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - At a frame boundary all tags were invalidated while the last macroblock's windows were queued, the assembler's
       own compare then missed with no miss path, and the new version and slot map applied to the older frame's work.
     - high
     - The lookup stage resolves and pins every tile, and each window carries its entries down the queue. The frame
       marker travels down the same queue, tags become unmatchable at the marker, and pinned entries keep their data.
     - bench run ``test=frames``; ``ref_fetch`` unit bench
   * - R2
     - 24-pixel rows stored whole need 324 to 432 entries of 256 for a fully split macroblock.
     - high
     - Entries of 16 pixels; wider rows take two entries in consecutive cycles.
     - bench runs ``test=throughput``, ``test=split_edges``; assertion in ``win_asm`` that a half never takes more
       than 256 entries
   * - R3
     - Reserved Metal5 bands of 24 tracks covered whole rails, whose via stacks then broke the reservation.
     - high
     - Three tracks of every nine (k mod 9 = 3, 4, 5) are reserved, so every rail keeps six free tracks.
     - rule report; sign-off grid and LVS on the routed layout
   * - R4
     - Bank-address flops in the channel pushed the window-buffer write to cycle 7.
     - high
     - The bank address is formed from the cycle-1 result and captured by the SRAMs' own input registers.
     - assertions in ``ref_fetch`` and ``win_asm`` (hit on an empty queue written in cycle 6); placed timing of the
       lookup-to-SRAM path
   * - R5
     - A core reset in mid-burst let a stale burst fill the next tile.
     - high
     - ``rst_n`` is the AXI interface reset; the chip resets the fabric port with it (integration notes).
     - bench run ``test=core_reset``
   * - R6
     - A core reset alone lost the committed bases; an APB reset during a commit could mix old and new values.
     - high
     - The core requests a reload after its reset and holds ``hdr_ready`` low until it lands; a copy is applied only
       if the request is still high three cycles after the sample.
     - bench runs ``test=core_reset``, ``test=apb_reset``; ``control`` unit bench
   * - R7
     - A copy allowed only while idle between frames never happened with frames sent back to back.
     - medium
     - A pending commit holds the next frame beat until the engine has drained and the copy has landed.
     - bench run ``test=commit``
   * - R8
     - A_CLK is reached by a Metal2 stub that would lie on a net driving buffers; the SRAM input hold was understated.
     - medium
     - Each SRAM clock pin has its own leaf buffer fed from an earlier branch; the offset is sized for hold at both
       corners and delay cells cover the rest.
     - rule report; hold slack into every SRAM pin at both corners (sign-off timing)
   * - R9
     - Twelve lanes cannot bring a fully split macroblock to 160 cycles, since its 216 window-buffer entries bind.
     - medium
     - The bound is the larger of window entries and filter results divided by ``LANES``, plus the fill.
     - bench run ``test=throughput``; ``pred_path`` unit bench at 4, 8 and 12 lanes
   * - R10
     - The upper cache channel opened into the fetcher's region, and the lane field overlapped the control region.
     - low
     - The assembler region runs to the top edge beside the cache, the fetcher moved east, the lane field has no
       extension.
     - floorplan check script on the placed layout
   * - S1
     - The next frame's reference reads can start before the previous frame has been written to memory, and a stale
       tile then keeps hitting.
     - high
     - Interface rule: a frame beat is offered only after every reference it names is written and visible to the AXI
       port. Tags are invalidated at every frame marker.
     - bench run ``test=frames`` with a slot's memory contents changed between frames
   * - S2
     - A commit could land in mid-frame when entropy decode paused, or, if it waited for a frame beat, never complete
       before the first frame.
     - high
     - The copy lands only between frames: before the first frame after a reset, or once the frame's last
       macroblock has left. It does not wait for the next frame beat.
     - bench run ``test=commit``; ``control`` unit bench
   * - S3
     - After a core reset alone the rest of the interrupted frame entered an engine with no frame state.
     - high
     - After its reset the engine discards header beats until the next frame beat, and reconstruction abandons the
       interrupted frame (interface, Resets).
     - bench run ``test=core_reset``
   * - S4
     - The reserved-track check passed a 2.0 um strap that leaves 0.16 um to a feedthrough, and a clock trunk one track
       away.
     - medium
     - A minimum-width wire is assumed on every reserved track. Block shapes keep the spacing their width needs from it
       and clock wires double spacing, in the grid and routing scripts and in the rule report.
     - rule report on the routed layout
   * - S5
     - Shadow registers could be written while the core copied them for its reload, giving a mixed base address.
     - medium
     - A reload counts as a pending commit in the APB domain, so BASE writes are refused until the copy has landed.
     - bench run ``test=reload_write``; ``control`` unit bench
   * - F1
     - With 112 um channels and the 80 um street the bank array is 1648.96 x 989.36 um, wider and taller than the
       plan's cache region (1590 x 906 um).
     - high
     - The region table is rebuilt from the floorplan of run 03 (cache x 10 to 1659, y 1202 to 2225; assembler from
       1659).
     - floorplan check script; this table against ``flow/floorplan.tcl``
   * - F2
     - The region table still reached x 2940 and y 2260 on a 2.90 x 2.24 mm die, and the AXI pin span ran past the east
       edge.
     - high
     - The table and the AXI span (x 2250 to 2890) follow the die of run 03.
     - floorplan check script (pin sides)
   * - F3
     - The lane field's east edge (x 1600) overlapped the keep-out (from x 1590).
     - medium
     - The lane field ends at x 1590; the keep-out holds no row.
     - rule report, keep-out count
   * - F4
     - The street continues through the window-buffer row only if that row leaves the same 80 um gap, and the east
       window-buffer SRAM reaches over the keep-out's x range.
     - high
     - The window-buffer SRAMs stand in the bank columns, so the street runs through their row too; the east upper SRAM
       lies 13 um above the keep-out, outside it.
     - routed layout with no router violation and no keep-out object (run 03 and the rule report)
   * - F5
     - Between the upper window buffer and the keep-out only a 13 um slot is left, about 52 tracks, for writes that need
       278.
     - medium
     - None in the floorplan: the writes reach the upper half west of the keep-out, where the whole lane field's width
       is free; the routed layout closes.
     - routed layout with no router violation (run 03)
   * - F6
     - A 112 um channel holds about 443 horizontal tracks against some 440 essential nets, so the route closes only by
       using Metal5 over the banks, which the plan did not budget.
     - medium
     - The plan states the channel's load and that Metal5 over the bank faces carries the rest.
     - routed layout (run 03); rule report, reserved-track count
   * - F7
     - The plan's die figures did not follow its own formula.
     - low
     - The plan now takes the outline from the layout chapter's derivation (cells after the scan swap, site and row
       rounding, margins).
     - own utilization check (54.88% at the floorplan, run 04)
   * - F8
     - The SRAM clock-feed search walks through buffers only, so a tree that starts with a clock gate leaves an SRAM
       without an earlier feed, and nothing fails when no feed is found.
     - low
     - The feed search now fails when no feed has room, and counts the leaves it adds against the fanout limit. The
       plan's offset is restated as at least 0.4 ns at the slow corner with positive slack at every SRAM pin; the
       release run gives 0.44 to 0.94 ns.
     - sign-off electrical and slack checks and ``make sram-timing`` on the release run (run 06)
   * - C1
     - A double-spaced clock wire on Metal5 needs 0.42 um from the wire assumed on a reserved track, so tracks 2 and 6
       of each nine are illegal for it, but the router keeps only single spacing to the reserved blockage and may put
       it there, where the rule report counts it.
     - high
     - The plan names the tracks a trunk wire may use (k mod 9 of 7, 8, 0, 1). The ECO stage's reserved-strip rounds
       enforce it on the routed layout. Widening every strip for every net was weighed at global route and rejected
       (two tracks a row lost to the signals).
     - rule report reserved-track count, run 08
   * - C2
     - The insertion-delay and skew limits were not derived from a margin.
     - medium
     - The plan derives them: setup slack less 0.1 times the latency beyond the common point (0.155 ns at 2.0 ns), and
       release 1.0's worst paths (0.26 ns at 0.46 ns of skew and 2.07 ns of latency) as the reference.
     - sign-off slack and the clock-insertion report, run 08
   * - C3
     - Hold between neighbouring registers in adjacent regions was argued without sign-off's 5% derate (0.085 to
       0.096 ns more than stated).
     - medium
     - The flow's hold repair reads the same SDC, which sets the derate, at both corners with a 0.1 ns margin. The
       argument from region means was dropped.
     - sign-off hold at the fast corner, run 08
   * - C4
     - The SRAM read budget took the flop's setup as 0.1 ns; the scan flop's is 0.30 to 0.36 ns, so 0.21 ns remains
       without an offset, not 0.44 ns.
     - medium
     - Figures restated in the plan and the layout chapter (about 1.0 ns at an offset of 0.8 ns).
     - ``make sram-timing``, run 08
   * - C5
     - An antenna diode on a clock net with eight loads makes nine pins for the timer's fanout check, and the flow's
       own list of clock fanout leaves diodes out.
     - medium
     - None in the flow: sign-off's electrical check counts the loads as the timer does and judges it.
     - sign-off electrical check, run 08
   * - C6
     - A clock gate whose registers span regions (each filter lane's, 357 registers over up to 1.9 mm) has a tree
       that crosses regions and the keep-out's ring, and region means cannot be read for gated registers.
     - medium
     - A gated register now belongs to its gate's region. Cloning gates per region would change the netlist after the
       RTL freeze, and is left open with the count of such trees.
     - the clock-net report of run 08 (trunk nets near the keep-out)
   * - C7
     - The regions did not tile the core (the strip above the keep-out belonged to none), and the channels were not
       defined.
     - low
     - Regions given as an ordered list that tiles the core, the strip given to ``channel_low``, channels A to D
       defined.
     - the structure's own report of sinks by region, run 08
   * - C8
     - The plan said no trunk needs the keep-out's ring, then counted tracks in it.
     - low
     - Restated at the trunk's own height, 60 um from the keep-out.
     - the clock-net report, run 08
   * - C9
     - The ``apb_clk`` area figures could not both hold.
     - low
     - Given as run 07's measured span.
     - the clock-net report, run 08
   * - C10
     - With the wider street the east window-buffer SRAM overhangs the keep-out by 93 um (69 um before), so about 40
       of its pins face the keep-out 13 um away.
     - low
     - The wider street was tried (trial 08b) and put 341 clock shapes in the keep-out's ring, as clock nets north of
       the keep-out took the longer gap. The street stays at 80 um and the plan says why.
     - trial 08b; sign-off routing and DRC, run 08
   * - C11
     - The trunk buffers' cell and places were not given.
     - low
     - Named (``sg13g2_buf_16``) with their coordinates.
     -
   * - C12
     - The SRAM feed choice compared the feed's arrival, not the pin's.
     - low
     - The choice already subtracts the leaf's delay (0.15 ns) from the target; the plan now says so.
     - ``make sram-timing``, run 08
   * - C13
     - The layout chapter still gave the 80 um street.
     - low
     - Moot: the street stays at 80 um.
     -

Final state
-----------

Every finding is closed except where the table says otherwise. The release run (run 06, commit ef1c436) passed
sign-off with all 29 checks that apply, and the bench runs named above are among its twelve runs.

.. list-table::
   :header-rows: 1

   * - Findings
     - State
     - Covered in the release run by
   * - R1, R5, R6, R7, R9, S1, S2, S3, S5
     - fixed
     - sign-off's bench (12 of 12 runs), coverage and mutant checks; the unit benches in CI
   * - R2, R4
     - fixed
     - the bench runs named above with the assertions in ``ref_fetch`` and ``win_asm``; sign-off slack
   * - R3
     - fixed
     - sign-off grid and LVS
   * - R8
     - fixed for hold and setup; the SRAM pin stub lies on a leaf net
     - sign-off slack; ``make sram-timing``
   * - R10, F1, F2, F7
     - fixed
     - floorplan check and own utilization check (54.88% at the floorplan)
   * - F3, F4, F5
     - fixed
     - rule report keep-out count 0; sign-off routing and DRC with no violation
   * - S4, F6
     - fixed for the reserved tracks
     - rule report reserved-track count 0, after the ECO stage's reserved-track rounds
   * - F8
     - fixed, with the offset restated
     - sign-off electrical and slack; ``make sram-timing``

The rule report's clock-shape count was the one rule miss left in release 1.1: 32 via landings at clock tree cells'
pins in run 08 (20 in run 07, 97 in release 1.0 under the same reading). Release 1.2's landing ECO (run 11) brings it
to zero with sign-off passing, and it has left ``signoff/pending``. No finding of this review rests on the count.

The reviewers found sound: the outline arithmetic (6.73 mm2), the macros' fit in their regions, the keep-out position,
pins per edge, the bank mapping across tile edges, the six-tile bound for a window, the 523-cycle budget, the SRAM read
figures, and the column store, given that the previous macroblock's above entry is kept in flops as the next one's
above-left.
