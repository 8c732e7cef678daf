Run 06: release 1.0
===================

A fresh clone of commit ef1c436 with an empty ``build/`` and an empty home folder ran ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record``: synthesis, the flow to the final GDS, the hand-off views, one whole sign-off run and the
project's own checks. The flow is that of the closure trials' run 05c (SRAM feeds counted against the fanout limit,
the reserved-track ECO), and the layout came out the same as 05c's. The bench drives the core scan inputs from its own
top, since sign-off's design check refused a bench module bound into the design.

Sign-off
--------

The run ended in SIGNOFF PASS with 29 checks passed, and frozen, rebuilt, levels, faults and record not applicable
(nothing is frozen, rebuilt or hardened below the block, and the record was written to ``runs/signoff.csv``). The DRC
decks ran without their extra rules, as in run 04. Excerpt: ``06_signoff_report.json``.

::

    PASS  electrical   19 of 19 items passed, 327 s
    PASS  slack        39 of 39 items passed, 339 s
    PASS  ir           2 of 2 items passed, 1137 s
    PASS  lvs          11 of 11 items passed, 1252 s
    PASS  drc          3 of 3 items passed, 1280 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS vp8_inter: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 06
   * - Verdict
     - FAIL, 28 passed
     - PASS, 29 passed
   * - Setup and hold slack, worst over modes and corners (ns)
     - +0.224, +0.058
     - +0.257, +0.089
   * - Clock nets over a fanout of 8
     - 1 (``clkbuf_3_0__f_clk``, 10)
     - 0
   * - Die area (goal at most 6,490,000 um2)
     - 6,488,788 um2
     - 6,488,788 um2
   * - Cell area, placed cells
     - 1.813 mm2, 105,338
     - 1.805 mm2, 104,436
   * - Static drop, power on the workload
     - passed, 106.1 mW
     - 0.14% (1.67 mV), 106.1 mW
   * - Clock latency and skew, slow corner
     - 2.07 ns, 0.33 ns
     - 2.07 ns, 0.46 ns
   * - Rule report: clock shapes, unpadded cells, reserved-track shapes, keep-out objects
     - 1,042, 0, 34, 0 (read as now)
     - 1,015, 0, 0, 0

Worst setup paths at the slow corner (functional mode; sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``):

.. list-table::
   :header-rows: 1

   * - Slack
     - From
     - To
     - Arrival, required
   * - 0.257 ns
     - ``u_win_asm.rotate_shift[1]``
     - ``u_win_asm.wb_wr_data[29]``
     - 9.074 ns, 9.330 ns
   * - 0.396 ns
     - ``u_ref_fetch.u_lookup.free[7]``
     - ``u_ref_fetch.u_win_queue.g_slot[3].stored_win[26]``
     - 8.790 ns, 9.186 ns
   * - 0.401 ns
     - ``u_ref_fetch.u_lookup.free[7]``
     - ``u_ref_fetch.u_win_queue.g_slot[3].stored_win[2]``
     - 8.824 ns, 9.225 ns

The rotator into the window-buffer write data and the lookup's free-slot vector into the window queue remain the
longest paths, as in run 04. The shift mode's worst setup slack at the slow corner is 1.501 ns, from ``rst_n``.

Worst hold paths at the fast corner (sign-off's ``timing/*/fast_1p32V_m40C/hold.rpt``):

.. list-table::
   :header-rows: 1

   * - Slack
     - Mode
     - From
     - To
     - Arrival, required
   * - 0.089 ns
     - shift
     - ``scan_en``
     - ``u_cfg_sync.cfg_base[261]``
     - 1.039 ns, 0.950 ns
   * - 0.097 ns
     - both
     - ``u_pred_path.u_out_seq.g_slot[3].g_row[2].pixels[14]``
     - ``u_pred_path.u_out_seq.g_slot[0].g_row[2].pixels[14]``
     - 0.974 ns, 0.877 ns
   * - 0.101 ns
     - both
     - ``u_pred_path.g_lane[9].u_lane.history[79]``
     - ``u_pred_path.g_lane[10].u_lane.history[2]``
     - 1.050 ns, 0.948 ns

Own checks
----------

``make signoff`` then ran the own checks. Current density passed (worst 16.4% of the limit, a Metal1 rail), the scan
flush passed through all sixteen chains (15,163 flops, 418 to 983 a chain), the four-state reset check passed on the
RTL and the netlist, utilization was 54.88% at the floorplan (56.59% placed), and the abstract check passed. The rule
report failed on one count:

::

    clock pin access: 32721 shapes on Metal1 to Metal3 within a connected footprint, longest 2.370 um (clknet_0__001152_)
    clock shapes on Metal1 to Metal3 outside pin access: 1015
    padded cells with a neighbour within a site: 0
    Metal5 shapes too close to a reserved track: 0
    objects in the keep-out (1589.808 745.104) (1889.808 1045.104): 0
    rule report: FAIL, clock shapes 1015, unpadded cells 0, reserved-track shapes 0, keep-out objects 0

The clock shapes are via landings and the router's Metal3 minimum-area patches at pins near a cell's edge, which pass
the cell outline by less than 0.3 um (``05_closure_trials.rst`` gives them by pin and the three trials against them).
The miss stands in ``signoff/pending`` with this figure.

``make sram-timing`` on sign-off's layout and parasitics gave SRAM clock offsets of 0.44 to 0.94 ns at the slow
corner and positive setup and hold slack into and out of every SRAM pin in both modes at every corner (the layout
chapter's table).

Release bars
------------

``signoff run signoff/vp8_inter.toml --release`` then ran on the same build, into a folder of its own. It ended in
SIGNOFF PASS with 30 checks passed (the record check now compared the 19 recorded figures and passed), and frozen,
rebuilt, levels and faults not applicable. Its DRC check noted that the kit's extra rules are not run for a release of
over 10,000 cells.

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS vp8_inter: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars do not read the project's own rule report, which still fails on its clock-shape count, so the
delivery's acceptance (a passing sign-off with a clean rule report) is not met by this release.

Extra rule decks
----------------

The DRC decks' extra rules ran once on the release layout, through sign-off's DRC check alone with a scratch copy of
the configuration that enabled them (outside the project, into a folder of its own). The check passed: 862 KLayout
rules against 590 for the main decks, no violation, in 71 minutes. As in the main run, the two SRAM macros are black
boxes (the kit's own layouts are not checked inside) and metal density was not checked.

::

    PASS  drc          3 of 3 items passed, 4248 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

Not run or not checked
----------------------

The hand-off views were written but not used in a chip-level run. Metal density was not checked by any run, and the
SRAM macros' insides were not checked by DRC.
