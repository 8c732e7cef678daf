Run 07: release 1.1
===================

A fresh clone of commit 8707300 with an empty ``build/`` and an empty home folder ran ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record``: synthesis, the flow to the final GDS, the hand-off views, one whole sign-off run and the
project's own checks. The RTL, the constraints and the outline are those of release 1.0. Three things changed: the rule
report reads clock pin access as the via stack on one pin, the clock ports are on Metal4, and the flow keeps the clock
trunk nets off Metal2 and Metal3 (padding around clock tree cells, vias held in their pins, and ECO rounds that route
trunk jogs again inside windows).

Sign-off
--------

The run ended in **SIGNOFF FAIL**: 27 checks passed and the slack check failed on one of its 39 items, setup in the
functional mode at the slow corner. Frozen, rebuilt, levels, faults and record were not applicable, as in run 06, and
the lock check was not applicable because the clone stood in a folder without the specification's lock beside it (run
06's clone had one). The lock was compared in the CI run of the same flow. Excerpt: ``07_signoff_report.json``.

::

    FAIL  slack        38 of 39 items passed, 647 s
            fail setup/func/slow_1p08V_125C: -0.11065 ns (at least 0), u_win_asm.mid_window$_DFF_PP0_/Q to
            u_win_asm.g_bank[2].u_sram.g_512.u_macro/A_ADDR[4]; 4 of 31565 endpoints miss, by 0.2173 ns in all
    PASS  electrical   19 of 19 items passed, 634 s
    PASS  ir           2 of 2 items passed, 2320 s
    PASS  lvs          11 of 11 items passed, 2444 s
    PASS  drc          3 of 3 items passed, 2466 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL vp8_inter (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, rebuilt, levels,
    faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - Verdict
     - PASS, 29 passed
     - FAIL, 27 passed, slack failed
   * - Setup and hold slack, worst over modes and corners (ns)
     - +0.257, +0.089
     - -0.111, +0.040
   * - Clock nets over a fanout of 8
     - 0
     - 0
   * - Die area (goal at most 6,490,000 um2)
     - 6,488,788 um2
     - 6,488,788 um2
   * - Cell area, placed cells
     - 1.805 mm2, 104,436
     - 1.816 mm2, 105,667
   * - Wire length, vias
     - 7.27 m, 826,473
     - 7.33 m, 871,919
   * - Static drop, power on the workload
     - 0.14% (1.67 mV), 106.1 mW
     - 0.14% (1.64 mV), 106.5 mW
   * - Clock latency and skew, slow corner
     - 2.07 ns, 0.46 ns
     - 2.10 ns, 0.58 ns
   * - Rule report: clock shapes, unpadded cells, reserved-track shapes, keep-out objects
     - 1,015 (97 as restated), 0, 0, 0
     - 20, 0, 0, 0

Both failing paths start at registers below the clock gate ``u_win_asm.u_issue_gate``. Its feed, ``clkbuf_leaf_6_clk``,
hangs on ``clknet_3_1__f_clk``, which the ECO's trunk rounds routed again through the street between the bank columns:
the net loads ``clkbuf_3_1__f_clk`` with 338 fF, and the launch edge reaches the leaf buffer's output 0.50 ns after the
net's driver. The flow's own extraction after the ECO stage gave +0.315 ns, so the stage saw no miss to repair. The
capture side of the worst path is bank 2's SRAM clock, 1.26 ns after the edge.

Worst setup paths at the slow corner (functional mode; sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``):

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Arrival, required
   * - -0.111 ns
     - ``u_win_asm.mid_window``
     - ``u_win_asm.g_bank[2].u_sram.g_512.u_macro/A_ADDR[4]``
     - 9.464 ns, 9.354 ns
   * - -0.063 ns
     - ``u_win_asm.row_y_clamped[0]``
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[115]``
     - 9.432 ns, 9.369 ns
   * - -0.024 ns
     - ``u_win_asm.row_y_clamped[0]``
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[113]``
     - 9.411 ns, 9.387 ns

The fourth miss is ``stored_win[114]`` from the same register (-0.020 ns). The shift mode's worst setup slack at the
slow corner is +1.265 ns.

Worst hold paths at the fast corner (sign-off's ``timing/*/fast_1p32V_m40C/hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - From
     - To
     - Arrival, required
   * - 0.040 ns
     - both
     - ``u_ref_fetch.u_lookup.ready[31]``
     - ``u_ref_fetch.u_win_queue.g_slot[0].stored_win[31]``
     - 1.043 ns, 1.004 ns
   * - 0.040 ns
     - both
     - ``u_ref_fetch.u_win_queue.g_slot[6].stored_win[42]``
     - ``u_ref_fetch.u_win_queue.g_slot[5].stored_win[87]``
     - 1.038 ns, 0.998 ns
   * - 0.040 ns
     - both
     - ``u_ref_fetch.u_lookup.look_fields[30]``
     - ``u_ref_fetch.u_win_queue.g_slot[7].stored_win[83]``
     - 1.023 ns, 0.983 ns

Rule report
-----------

The project's rule report on run 07's final DEF, with the restated reading:

::

    clock pin access: 32893 shapes on Metal1 to Metal3 within a connected footprint, longest 1.935 um
    (clknet_0__001134_); 567 more in the via stack on one pin
    clock shapes on Metal1 to Metal3 outside pin access: 20
      segment of clknet_3_1__f_clk Metal3 (854.450 1393.040) (855.065 1393.240), on no pin (no pin)
      segment of clknet_3_1__f_clk Metal3 (854.450 1378.340) (855.065 1378.540), on no pin (no pin)
      segment of clknet_3_1__f_clk Metal3 (849.020 1251.920) (849.255 1252.120), on no pin (no pin)
      segment of clknet_3_1__f_clk Metal3 (849.020 1250.240) (849.670 1250.440), on no pin (no pin)
      segment of clknet_3_1__f_clk Metal2 (849.020 1250.240) (849.220 1252.120), on no pin (no pin)
      and 15 more
    padded cells with a neighbour within a site: 0
    Metal5 shapes too close to a reserved track: 0
    objects in the keep-out (1589.808 745.104) (1889.808 1045.104): 0
    rule report: FAIL, clock shapes 20, unpadded cells 0, reserved-track shapes 0, keep-out objects 0 (878 upper
    clock nets, 19 padded cell types)

The 20 shapes are five segments with their vias and patches, all on ``clknet_3_1__f_clk``. The clock ports now sit on
Metal4 (``clk`` at x 1847.52 um, ``apb_clk`` at x 2093.28 um), and no shape is counted at either of them.

Release 1.0's layout read both ways
-----------------------------------

Run 06's build was not kept, so its layout was made again from commit ef1c436 at 4 threads, from the same synthesized
netlist. The copy gave the rule report of release 1.0 exactly (1,015 clock shapes, read with the script of that
commit), so it stands for run 06's layout below. Read with the restated reading it has 97 clock shapes, and 918
shapes more are taken as pin access because they belong to the via stack on one pin.

.. list-table:: Run 06's clock shapes on Metal1 to Metal3, by cell pin
   :header-rows: 1

   * - Pin
     - Release 1.0 reading
     - Restated reading
     - Cause under the restated reading
   * - ``sg13g2_slgcp_1`` ``GCLK``
     - 417
     - 46
     - 38 reach beyond the landing (Metal1 jogs of about 0.56 um to a via beside the cell), 8 join the gate to the
       abutted ``sg13g2_buf_8`` below it
   * - ``sg13g2_buf_2`` ``A``
     - 417
     - 11
     - beyond the landing
   * - ``sg13g2_buf_8`` ``A`` and ``X``
     - 139
     - 8
     - beyond the landing
   * - ``sg13g2_buf_16`` ``A``, ``sg13g2_buf_1`` ``X``
     - part of the 30 below
     - 5
     - beyond the landing
   * - ``clk`` and ``apb_clk`` ports on Metal2
     - 12
     - 1
     - beyond the landing at ``clk``
   * - other buffers
     - 30
     -
     -
   * - no pin
     -
     - 26
     - jogs of trunk nets down to Metal3, at the keep-out's upper left corner and in a dense group of clock gates and
       buffers near x 2,690 um, y 1,250 um
   * - Total
     - 1,015
     - 97
     -

The restated reading takes a landing as pin access only while it reaches no further beyond its via's cut than the
layer's minimum area needs (0.48 um on Metal2 and Metal3, 0.3225 um on Metal1, derived in the checks chapter), so the
97 are all wiring on the lower layers. Release 1.0's route stage alone left 86 of them, and its ECO added 11, because
the ECO stage routed changed nets without the trunk nets' layer hold.

Clock routing below Metal4
--------------------------

The 97 were taken on in the flow. Each trial below started from the same synthesized netlist as this run (the
placement is the same as release 1.0's up to the clock tree). The figures are the restated rule report on the trial's
DEF.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Clock shapes after routing
     - After the ECO stage
     - Reserved-track shapes after the ECO stage
   * - 06 (release 1.0)
     - reference
     - 86
     - 97
     - 0
   * - 07a
     - clock ports on Metal4, two free sites beside every clock tree cell, vias held inside pins on Metal1 to Metal3,
       the trunk nets' layer hold also in the ECO stage
     - 38
     - 41
     - 0
   * - 07b
     - 07a without the padding
     - 40
     - 54
     - 0
   * - 07c
     - 07a, and every Metal2 or Metal3 jog of a trunk net blocked in a window and routed again, in the same rounds as
       the reserved-strip windows (four rounds, fresh windows each round)
     - 38
     - 3
     - 6
   * - 07d
     - 07c with six rounds and every window growing each round
     - 38
     - stopped in round 4 with 7 and 9 offenders
     -
   * - 07e
     - 07c with six rounds, the Metal5 windows growing and the lower windows fixed (kept)
     - 38
     - 20
     - 0
   * - 07f
     - 07e with the windows kept from round to round
     - 38
     - stopped in round 5 (offenders 0 and 10), with the detailed router at 17 violations on Metal1 to Metal4
     -
   * - 07g
     - four rounds of 07c, then reserved-strip rounds alone with their windows kept
     - 38
     - 92
     - 0
   * - 07h
     - 07g's result, then the offending nets routed again with Metal4 as the detailed router's lowest layer
     - 38
     - stopped: the router moved the neighbouring nets under the same limit and began from 3,769 violations
     -

Routing the trunk nets first, by the router's own option for that, left the route of 07a unchanged to the byte. The
trials ran at 7 or 8 threads and gave the same route at both counts, and run 07's route equals that of the trials.

The padding did not free Metal4 tracks above the pins (07a against 07b at the route), since those carry signal wires
whatever the cells beside do, but it left fewer jogs after the ECO, so it was kept. Holding the vias in their pins
removed the Metal1 jogs from ``GCLK`` to a via beside the gate. The windows remove a jog where a free track lies
near it, but the nets that remain cross a place where Metal4 and Metal5 have no room left for a trunk net with its
double spacing: the corner of the keep-out, where the reserved strips leave Metal5 few tracks, and the street between
the bank columns, where the macros block Metal1 to Metal4 on both sides. A window there moves the net onto the track
beside a reserved strip, and a strip window moves it back to Metal3, so the rounds trade one count for the other
instead of converging (07c, 07d, 07f, 07g).

Run 07 used the flow of 07e and gave its layout exactly. Its 20 shapes lie in the street between the bank columns
(x 794 to 875 um), beside banks 0 and 1, where the macros block Metal1 to Metal4 on both sides. The net's driver and
loads lie between x 1,167 and 1,444 um, so the route through the street is a detour of several hundred microns. After
the route stage the net's jogs lay at the keep-out's upper left corner, and the ECO's rounds, with Metal5 windows
growing by 5 um each, moved it into the street. The same detour costs the setup miss above. The count stays in
``signoff/pending`` with this cause. A window size that does not grow (07c) left the fewest clock shapes but six
shapes beside a reserved strip, and no trial closed both counts.

Trial 07a's final layout (before any trunk window) was then taken through sign-off's parasitics and slack checks
alone, into a folder of its own. Both passed, with setup +0.089 ns and hold +0.040 ns, so the setup miss of run 07
comes from the trunk rounds. That layout has 41 clock shapes and no reserved-track shape. A whole sign-off run of the
07a flow has not been made.

Clock skew
----------

Run 06's clock skew at the slow corner was 0.46 ns against 0.33 ns in run 04 (sign-off's figures). The project's own
clock-insertion report (``make clock-insertion``) was run on the copies of both layouts (run 04's made again from
commit 0598ee1 in the same way as run 06's, which gave its rule report of 1,042 clock shapes and 34 reserved-track
shapes exactly). It gives 0.338 ns and 0.473 ns for the registers of ``clk`` at the slow corner, and both spreads
have the same ends:

.. list-table::
   :header-rows: 1

   * - End
     - Run 04
     - Run 06
   * - Earliest, ``u_pred_skid.skid_data`` from ``clkbuf_leaf_301_clk``
     - 1.788 ns
     - 1.772 ns
   * - Latest, ``u_win_asm.rotate_pick`` below the clock gate ``u_win_asm.u_mux_gate``
     - 2.126 ns
     - 2.245 ns
   * - Clock gate ``u_win_asm.u_mux_gate`` output
     - 1.378 ns
     - 1.492 ns
   * - Its feed ``clkbuf_leaf_4_clk`` (loads)
     - 1.138 ns (2)
     - 1.170 ns (3)

The skew comes from the rotator's registers, which lie four buffer levels below the clock gate
``u_win_asm.u_mux_gate`` and so arrive last. Between the runs the SRAM feeds were counted against the fanout limit,
and bank 6's SRAM leaf (``sram_clock_leaf_13``) moved onto ``clkbuf_leaf_4_clk``, the buffer that also feeds that
gate. The third load, with its wire to the bank, delays the gate by 0.114 ns, and the gate's whole subtree with it.
The earliest registers did not move.

In run 07 sign-off gives 0.58 ns and the own report 0.594 ns. The earliest registers are the same
(``u_pred_skid.skid_data``, 1.799 ns). The latest are four ``u_win_asm.mux_right`` registers at 2.392 ns, whose leaf
buffer ``clkbuf_leaf_7__001222_`` (``sg13g2_buf_2``) stands 208 um below its feed, on the far side of a window-buffer
SRAM, and adds 0.613 ns. The same leaf set the skew in trial 07a (0.588 ns), before any trunk window, so the windows
did not cause it. The leaf's place is the same after the clock tree stage and in the final layout.

Own checks
----------

``make signoff`` then ran the own checks. The rule report failed with the 20 clock shapes above. Current density passed
(worst 15.7% of the limit, a VSS Metal1 rail), the scan flush passed through all sixteen chains (15,163 flops), the
four-state reset check passed on the RTL and the netlist, utilization was 54.88% at the floorplan (56.59% placed), and
the abstract check passed with both clock pins on Metal4 as laid out.

Equivalence
-----------

Sign-off's equivalence check passed, and its RTL comparison noted that 1,215 of its 49,947 compare points (the lanes'
product registers) rest on 20,000 random cycles. The flow's own check (``make equivalence``) then proved copies of run
07's ``route.odb`` and ``final.odb`` equal to the RTL, at 4 threads in 230 s and 222 s.

Release bars
------------

The release bars (``signoff run signoff/vp8_inter.toml --release``) were not run, because the main run failed and the
bars accept nothing open. Release 1.1 is therefore not cut, and release 1.0 (commit ef1c436) stays the released
design.

Not run or not checked
----------------------

The release bars, the lock check on the run's own clone and the extra DRC decks were not run on this layout. The hand-off
views were written but not used in a chip-level run. Metal density was not checked, and the SRAM macros' insides were
not checked by DRC.
