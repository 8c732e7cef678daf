Run 11: landing ECO with the hold-critical trunk held
====================================================

Run 10's landing ECO cleared release 1.1's rule report (32 clock shapes to four counts of zero) with no TAPER place,
but missed hold at the fast corner by 0.003 ns at sign-off: ``clknet_0__001233_``, routed again from end to end, grew
by 776 um, and its branch to ``clkbuf_3_5__f__001233_`` (a ``sg13g2_buf_1``) then clocked the reader's ``fill_entry``
flops 0.2 ns later. Run 11 puts a timing guard on the ECO, routes that net's landing alone with the rest of its wire
held, and signs the result off (layout chapter, Landing ECO).

Timing guard
------------

The ECO stage timed its result but did not judge it, so run 10's stage passed with the flow's hold at -0.010 ns. Each
round's layout, and the result, are now extracted and timed at the slow and fast corners in both modes, one corner a
session, and the stage prints the worst setup and hold, the wire of the nets routed so far against release 1.1's, and
the largest change of a register's clock arrival against release 1.1. A round stands only if the flow's setup is not
negative and its hold keeps 5 ps; a result that misses fails the stage. The margin follows from the agreement between
the flow and sign-off: on release 1.1 the flow's hold read +0.098 ns against sign-off's +0.099 ns, on run 10's ECO
-0.010 ns against -0.003 ns, and on run 07's layout single endpoints differed by -1 to +2 ps.

On run 10's landing layout (its ``landing.def`` and parasitics, with release 1.1's as the reference) the guard fails:

.. code-block:: text

   landing eco: landing timing, setup 0.0762 ns, hold -0.0101 ns; routed nets' wire 22855.1 um (release 1.1 17794.7 um);
     largest clock arrival change fast +0.213 ns (u_ref_fetch.u_reader.fill_beat[1]$_DFF_P_/CLK),
     slow +0.329 ns (u_ref_fetch.u_reader.fill_beat[1]$_DFF_P_/CLK)
   landing eco: the landing layout fails the timing guard                   (exit 1)

Cause and method
----------------

The miss is on one net. Run 10 routed all 45 nets whole, and most trunks grew (17.7 mm to 22.7 mm over the 45), but
only ``clknet_0__001233_``'s growth reached a hold path: its counted landing (a Metal3 jog of 1.8 um beside a
``sg13g2_buf_4`` input, with Metal4 above the pin clear) needed no other wire moved, yet the whole route took a new
path for all 1.7 mm of the trunk. The fix keeps that trunk and routes its landing alone. ``flow/landing_def.py cut``
takes off the wiring below Metal4 that joins the counted shape (here a Metal3 segment and patch, Via1, Via2 and the
Via3 up to the trunk: 6 routing statements), and the router closes the open without global routing, so that it
touches nothing else of the net. ``flow/landing_cut.txt`` lists the net with that reason.

Cutting every counted landing this way was tried first, since it would keep every trunk's latency. It failed on
spacing (trials below): a new landing beside a held trunk keeps the trunk rule's double spacing only where the held
shapes are grown, and grown shapes meet the wiring that the cut nets keep, which the router then rips up; the landings
whose straight stack is blocked by another trunk need that trunk moved, which only a whole route does. The other 44
nets therefore stay as run 10 routed them, and their growth costs no slack (the guard below).

Trials
------

Each trial ran the ECO on a copy of release 1.1's layout at four threads and was judged by the rule report after each
round, the TAPER places of each route, the router's violations, the check route and the guard line. Trials that were
stopped are marked so; none was signed off.

.. list-table:: Trials, in order
   :header-rows: 1

   * - Change
     - Result
     - Finding
   * - every counted net keeps its wiring but for its landings, routed in the same scratch session as the blockers,
       with global routing
     - 32 to 5 shapes in round 1, 50 TAPER places
     - global routing gave the cut nets new guides, and the router routed them again from end to end
       (``clknet_0__001233_``: 74 routing statements gone, 169 new); guard hold +0.0985 ns, routed wire 19.6 mm
       against 17.4 mm
   * - blockers routed whole first, then the landings alone without global routing, held trunks and strips grown by
       0.21 um (the rule's spacing less the layer's) everywhere
     - 32 to 0 in round 1; 15 + 32 TAPER places, round set aside
     - kept trunk wire far from any landing was written as TAPER where a grown held shape came within its spacing
       (``clknet_0__001127_``, 20 um of Metal4 beside ``_001125_``)
   * - round 1 routes the 26 landings alone with nothing grown; round 2 routes the scope's blockers and neighbours of
       the landings left whole; round 3 and later again
     - 32 to 1 + 5 reserved-track, 3, then 18 TAPER places in round 3 (stopped)
     - two landings (``_001136_``, ``clknet_0__001101_``) were left shorted against a reserved strip and a window,
       which the filter of obstruction violations let through; round 2's whole route of ``clknet_0__001136_``
       undid that net's landing
   * - as the last, but no net whose landing a round made is routed whole later
     - round 2's whole route wrote 6 TAPER places (stopped)
     - ``clknet_1_0__f_clk_fetch_low22778`` could not keep its spacing beside the held ``clknet_0__001136_``
   * - ``_001136_``'s landing alone, at 10 and at 40 passes
     - the same two shorts
     - more passes do not settle it
   * - round 2 alone routes whole, rounds 1 and 3 route landings alone, nothing grown
     - 32 to 6, 3, 0 with no TAPER place in any route, guard hold +0.0985 ns, routed wire 12.7 mm against 12.1 mm
     - the check route moved 19 nets (28 TAPER statements): with nothing grown, a new landing kept only single
       spacing to a held trunk
   * - as the last, held shapes grown by the rule's spacing within 10 um or 20 um of the counted shapes
     - stopped after 5 minutes of repair passes; 42 router violations (20 um)
     - the grown shapes met kept wire, which the router ripped up and could not route again
   * - growth near the landings only where it stays a layer's spacing clear of kept wire
     - 1 router violation left, stage stopped
     - ``clknet_0__001126_``'s landing needs its blocker ``clknet_0__001140_`` moved
   * - landings closed on the layout itself, every net routable, on Metal4 and Metal5
     - 44 violations after the first pass, 2,864 after the fourth, 1,546 left
     - the router ripped up neighbouring signal nets and could not route them on two layers
   * - round 1 routes the blockers and the nets whose landings they block whole (35), the 8 unblocked landings alone
     - 18 + 3 TAPER places, round set aside (stopped)
     - the whole routes lost their spacing beside the 8 held trunks
   * - run 10's rounds, with only ``clknet_0__001233_``'s landing routed alone (held shapes grown near it and clear
       of kept wire, strips as they are)
     - round 1: 32 to 1 + 2 reserved-track, no TAPER place, guard hold +0.0309 ns
     - the cut landing ran on Metal5 0.22 um from a reserved track; widening the strips near the landing the same
       way left 1 + 0 on that layout (the cut step alone, run again): the ECO as committed

Run 11
------

A fresh clone of commit 50ea812 beside the specification's lock, with an empty ``build/`` (a link to ``/var/cache``)
and ``HOME`` empty, built release 1.1 with ``make THREADS=8 final``; its ``final.def`` equals runs 08 to 10's byte for
byte (the digest in ``flow/landing_scope.txt``). The clone was then moved to commit 7a216e7 (the guard, the cut
landings, and the parallel CI steps, none of them an input of the final layout, so nothing before the ECO ran again),
and ``make signoff RELEASE=landing THREADS=8 SIGNOFF_FLAGS=--record`` ran the ECO (10 minutes at four threads), the
hand-off views, one whole sign-off and the project's own scripts.

.. code-block:: text

   landing eco: scope of 65 nets
   rule report: FAIL, clock shapes 32, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   landing eco: round 1, 26 nets with shapes, 43 nets routed, 42 of them whole
   landing eco: round 1, whole, taper places: 0
   landing def: 6 routing statements of 1 nets' counted shapes removed into build/vp8_inter/landing_cut.def
   landing eco: round 1, cut, taper places: 0
   landing route: 0 cut landings left as they were:
   rule report: FAIL, clock shapes 1, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   landing eco: round_1 timing, setup 0.0763 ns, hold 0.0309 ns; routed nets' wire 21274.0 um (release 1.1 17362.1 um);
     largest clock arrival change fast +0.136 ns, slow +0.157 ns (u_pred_path.u_out_seq.g_slot[1].g_row[0].pixels[27])
   landing eco: round 2, 1 nets with shapes, 5 nets routed, 5 of them whole
   landing eco: round 2, whole, taper places: 0
   rule report: PASS, clock shapes 0, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   landing eco: round_2 timing, setup 0.0763 ns, hold 0.0309 ns; routed nets' wire 22077.3 um (release 1.1 17794.7 um);
     largest clock arrival change fast +0.136 ns, slow +0.156 ns
   landing eco: 45 nets routed again, of a scope of 65
   landing def: 0 nets with changed wiring, 0 TAPER statements added, of 107520 nets
   landing eco: check route, taper places: 0
   landing eco: landing timing, setup 0.0763 ns, hold 0.0309 ns; (as round 2)

``clknet_0__001233_`` keeps its trunk: 1,676.3 um against release 1.1's 1,673.6 um (run 10: 2,450.5 um). Round 2
routed the last shape, ``_001136_`` at a ``sg13g2_slgcp_1`` GCLK pin, with its four neighbours from the scope, as in
run 10. The 44 nets routed whole are run 10's and grew as much (up to +529 um on ``clknet_0__001127_``). The worst
hold path of the flow is now a shift path into the output sequencer's slot 1 (``g_slot[1].g_row[0].pixels``), whose
clock comes 0.136 ns later at the fast corner than in release 1.1, and keeps +0.031 ns.

Sign-off
--------

``runs/11_signoff_report.json`` is the excerpt of its report (``scripts/report_excerpt.py``), and the
``vp8_inter_eco`` rows of ``runs/signoff.csv`` come from it:

.. code-block:: text

   PASS  slack        39 of 39 items passed
         setup/func/slow_1p08V_125C: 0.15036 ns, u_ref_fetch.u_lookup.free[7]$_DFF_PP1_/Q to u_ref_fetch.u_lookup.pins[103]
         hold/func/fast_1p32V_m40C: 0.029898 ns, u_pred_path.u_out_seq.g_slot[0].g_row[0].pixels[23]$_DFF_P_/Q
              to u_pred_path.u_out_seq.g_slot[1].g_row[0].pixels[23]$_DFF_P_/SCD; shift mode the same
   PASS  frozen       12 of 12 items passed
   PASS  goals        7 of 7 items passed        (cells added, removed, resized, moved 0; nets_rerouted 45, at most 65)
   PASS  drc, lvs, antenna, routing, ir, electrical, clocks, equiv, rtl, and the rest
   SIGNOFF PASS vp8_inter_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own scripts then ran on the ECO's layout, all passing:

.. code-block:: text

   rule report: PASS, clock shapes 0, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   current density: PASS, 1304980 segments and vias, worst 14.2% of the limit
   scan flush: PASS, 16 chains, 15163 flops, 1536 bits checked
   reset check: PASS, rtl passed (497 samples), netlist passed (497 samples)
   utilization: PASS, 54.88% at the floorplan stage (55 +- 1 required), width to height 1.2958
   abstract check: PASS, reserved-track shapes 0, keep-out shapes 0, chip-layer shapes 0, open layers 0, clock pins 0

The release bars (``signoff run signoff/vp8_inter_eco.toml --release --out build/signoff/release_eco``) ran on the
same build into a folder of their own, after the sign-off, and passed:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS vp8_inter_eco: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 is cut from this run: sign-off and the release bars passed, the own checks passed, no route wrote a TAPER
place, and the rule report has four counts of zero. ``RELEASE`` in the Makefile now defaults to ``landing``.

``make equivalence EQCHECK_DB=build/vp8_inter/landing.odb`` in the same clone proved the ECO's netlist equal to the
RTL (171 s).

.. list-table:: Release 1.1 (run 08), run 10's candidate and run 11's
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
     - Run 11
   * - Setup, slow corner (sign-off)
     - +0.150 ns
     - +0.150 ns
     - +0.150 ns
   * - Hold, fast corner (sign-off)
     - +0.099 ns
     - -0.003 ns (2 endpoints in each mode)
     - +0.030 ns
   * - Flow's last timing, setup slow / hold fast
     - +0.076 / +0.098 ns
     - +0.076 / -0.010 ns
     - +0.076 / +0.031 ns
   * - ``clknet_0__001233_`` wire
     - 1,673.6 um
     - 2,450.5 um
     - 1,676.3 um
   * - Wire of the 45 routed nets (flow)
     - 17.8 mm
     - 22.9 mm
     - 22.1 mm
   * - Clock skew, latency (sign-off)
     - 0.597, 1.815 ns
     - 0.590, 1.819 ns
     - 0.590, 1.818 ns
   * - Router violations, antenna, DRC, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Rule report (clock shapes, unpadded cells, reserved-track shapes, keep-out objects)
     - 32, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - TAPER places: check route; scratch routes
     - none (no ECO)
     - 0; 0 + 0
     - 0; 0 + 0 + 0
   * - Cells added, removed, resized, moved; nets rerouted (goal)
     -
     - 0, 0, 0, 0; 45 (65)
     - 0, 0, 0, 0; 45 (65)
   * - Wire length (sign-off)
     - 7,303,460 um
     - 7,308,492 um
     - 7,307,710 um
   * - Power on the workload
     - 105.7 mW
     - 105.7 mW
     - 105.7 mW

Not checked: the trials were judged on copies at four threads and not signed off. The 44 nets routed whole keep run
10's growth, and their latency changes (up to +0.136 ns at the fast corner on the output sequencer's slot 1) were
judged by the guard and sign-off only, not path by path. No cell was moved or flipped, so the ECO stays metal-only,
and no cell change (a delay cell or a resize) was needed. The hold margin of 5 ps rests on three comparisons of the
flow with sign-off (runs 07, 08 and 10), and run 11 adds a fourth (+0.031 against +0.030 ns).
