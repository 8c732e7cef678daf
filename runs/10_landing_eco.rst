Run 10: landing ECO with the trunks' double spacing kept
=======================================================

Run 09's landing ECO brought release 1.1's rule report from 32 clock shapes to 5, but its check route wrote five held
trunk nets as TAPER at 7 places, so 31 nets changed against a goal of 26. Run 10 changes the ECO so that the trunk
rule's double spacing holds on every net, fixes the nets that it may touch before the first round, and signs the
result off (layout chapter, Landing ECO).

Scope
-----

``make landing-scope`` on release 1.1's layout (``final.def``, rebuilt byte for byte in run 09 and again here) gives
65 nets, committed as ``flow/landing_scope.txt`` before any round, with the frozen table's ``nets_rerouted`` goal set
to 65 in the same commit (205e8c6):

.. list-table:: Scope of the ECO
   :header-rows: 1

   * - Reason
     - Nets
     - Source
   * - a counted shape
     - 26
     - the rule report's 32 shapes (``RULE_SHOWN=all``)
   * - a wire that blocks a counted landing's straight via stack, not already above
     - 17
     - ``make clock-landings``: 20 blocked landings, 18 blocking nets, one of them (``clknet_0__001135_``) a counted net
   * - trunk-rule Metal4 or Metal5 wire within 0.42 um (the rule's spacing) of a landing's window or pin, not already
       above
     - 22
     - ``flow/landing_scope.tcl``: 42 such nets in all
   * - total
     - 65
     -

Two of run 09's five TAPER nets, ``clknet_0__001151_`` and ``clknet_5_2__f_clk_east22780``, are not in the scope: their
wire lies further than 0.42 um from every window and pin, where run 09's routed wires came close to them. The ECO holds
them, with their spacing kept by the blockages below.

TAPER places and the stage's check
----------------------------------

The router writes a trunk-rule wire as TAPER where it cannot keep the rule's spacing, and its log counts those places
(``tools/taper_places.sh``). Release 1.1's route and ECO stages have none. The stage now fails when its check route
moves any wire of the spliced layout or writes a TAPER place. On run 09's layout the check is seen to fail:

.. code-block:: text

   $ python3 flow/landing_def.py moved landing_4.def landing.def      (run 09's spliced layout and its check route's)
   landing def: wiring of clk_channel_high22777 changed, +1 TAPER statements
   ...                                                                 (9 nets)
   landing def: 9 nets with changed wiring, 13 TAPER statements added, of 107520 nets     (exit 1)
   $ tools/taper_places.sh landing.log                                 (run 09's check route)
   taper places: 7

Its four routed nets among the nine (``clknet_0__001126_``, ``clknet_0__001136_``, ``clknet_0__001233_``,
``clknet_3_0_0_clk_east22780``) were written as TAPER too; run 09's record named only the five held ones. Run 09's
scratch routes also wrote 1, 2 and 2 places on routed nets, which its figures did not count.

Trials
------

Each trial ran the whole ECO on a copy of release 1.1's layout at four threads, and was judged by the rule report after
each round (clock shapes + reserved-track shapes), the TAPER places of each round's route and the check route.

.. list-table:: Trials, in order
   :header-rows: 1

   * - Change
     - After the rounds
     - Finding
   * - the whole scope (65 nets) routed in round 1; held trunk wires within 5 um of a routed net's pins grown by
       0.21 um (the rule's spacing less the layer's)
     - 241 + 11 after round 1; stopped
     - rerouted trunks ran on Metal2 and Metal3 away from pins (193 shapes "on no pin")
   * - 43 nets in round 1 (26 counted, 17 blockers), growth near pins, near pins but 1 um clear, or within 3 um of
       the counted shapes
     - 188 + 16, 218 + 2, 251 + 3; stopped
     - a Metal2 window over a pin of the routed blocker ``clknet_leaf_3_clk_east22780`` left one violation that the
       router could not settle, and its 27 passes led trunks round it on Metal2 (40 um on ``clknet_0__001233_``)
   * - windows cut back from other routed pins; the router stopped after 4, 10 or 64 passes
     - 18 then 174 + 11; 23 + 2 then 232 + 11
     - round 1 like run 09's, round 2 again put routed trunks on Metal2 and Metal3
   * - routed nets on Metal4 and Metal5 only (below them only to reach pins)
     - 0 + 10, 0 + 5, 0 + 0
     - no clock shape from round 1 on; 9, 5 and 0 TAPER places in the rounds; the check route wrote 3 places on
       ``clknet_3_4__f__001233_``
   * - reserved strips widened by 0.21 um; held trunks' via landings grown too
     - 0 + 0 after round 1
     - 7 to 10 TAPER places in round 1; the check route moved 3 nets: a routed wire written as TAPER stood 10 nm from
       a grown held wire, so such a wire keeps no spacing to a blockage
   * - growth and strips by the whole 0.42 um, near pins (5 um)
     - 1 + 0 after round 1 with no TAPER place
     - ``_001136_`` left at a ``sg13g2_slgcp_1`` GCLK pin, and rounds 2 to 4 each wrote 2 TAPER places on it; the
       check route still moved the 3 nets, whose wire lay 8 um beyond the 5 um margin
   * - growth everywhere; round 2 routes the last landing's neighbours from the scope too; a round stands only if it
       lowers the counts with no TAPER place
     - 1 + 0, then 0 + 0 (PASS)
     - no TAPER place in either round or in the check route, which moved no wire: the ECO as committed
   * - as the last, with strips at 0.21 um (growth everywhere or within 20 um)
     - 0 + 0 after round 1
     - 16 TAPER places in round 1, so the round is set aside
   * - growth by 0.21 um with the blockage's own minimum spacing set to the layer's
     - 0 + 0 after round 1
     - 33 TAPER places in round 1, set aside: the ECO's result would be release 1.1 itself
   * - the committed ECO with ``clknet_0__001233_`` left out of every round (a trial after run 10's sign-off, not
       committed)
     - 2 + 0, 1 + 0, then a round set aside
     - 1 clock shape left (release 1.1's shape on that net), no TAPER place, the check route moved no wire; flow's
       last timing setup +0.060 ns, hold +0.031 ns at the fast corner

The committed ECO's routed nets are 28% longer than before (17.7 mm to 22.7 mm of wire over the 45 nets): the held
trunks' blockages and the widened strips leave them fewer Metal4 and Metal5 tracks, and they may not drop below
Metal4. ``clknet_0__001233_`` grew by 776 um. Its branch to ``clkbuf_3_5__f__001233_`` now reaches that ``sg13g2_buf_1``
with a slower edge, whose delay at the fast corner rose from 0.12 ns to 0.32 ns, so the clock of the
``u_ref_fetch.u_reader.fill_entry`` flops comes 0.20 ns later. Four hold paths into them, launched from
``g_pending[0].stored`` on another branch, miss by up to 0.010 ns at the fast corner in the flow's last timing
(release 1.1: +0.20 ns on the same path).

Rounds of run 10
----------------

A fresh clone of commit 68067d6 beside the specification's lock, with an empty ``build/`` (a link to ``/var/cache``)
and ``HOME`` empty, built release 1.1 with ``make THREADS=8 final``; its ``final.def`` equalled run 09's (and so run
08's) byte for byte. The clone was then moved to commit fb4ac5a (the ECO, its scope, the ``RELEASE`` variable and the
documents of this change; no stage input of the final layout changed, so nothing before the ECO ran again), and
``make signoff RELEASE=landing THREADS=8 SIGNOFF_FLAGS=--record`` ran the ECO (11.5 minutes at four threads), the
hand-off views, one whole sign-off and the project's own scripts. The ECO's ``landing.def`` equals the committed
trial's byte for byte.

.. code-block:: text

   landing eco: scope of 65 nets
   rule report: FAIL, clock shapes 32, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   landing eco: round 1, 26 nets with shapes, 43 nets routed
   landing eco: round 1, taper places: 0
   rule report: FAIL, clock shapes 1, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   landing eco: round 2, 1 nets with shapes, 5 nets routed
   landing eco: round 2, taper places: 0
   rule report: PASS, clock shapes 0, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   landing eco: 45 nets routed again, of a scope of 65
   landing def: 0 nets with changed wiring, 0 TAPER statements added, of 107520 nets
   landing eco: check route, taper places: 0

``runs/10_landings.png`` shows the landing of ``runs/09_landings.png`` on run 10's layout, drawn by
``scripts/landing_picture.tcl`` with the same area, nets and rulers as ``make landing-picture`` but
``LANDING_DEF=build/vp8_inter/landing.def``: the passing trunk ``clknet_0__001146_`` has left the cell, and the clock
net's Metal4 comes straight down onto its pin, where release 1.1 had a 1.05 um Metal3 jog.

Round 2 routed the shape left, ``_001136_`` at a ``sg13g2_slgcp_1`` GCLK pin, with its four neighbours from the scope
(``clknet_0__001136_``, ``clknet_0__001138_``, ``clknet_1_0__f_clk_fetch_low22778``,
``clknet_leaf_9_clk_fetch_low22778``). The flow's last timing of the ECO stage reads setup +0.076 ns at the slow
corner (run 08: +0.076 ns) and hold -0.010 ns at the fast corner (run 08: +0.098 ns), on four endpoints among the
``fill_entry`` flops.

Sign-off
--------

``runs/10_signoff_report.json`` is the excerpt of its report (``scripts/report_excerpt.py``), and the
``vp8_inter_eco`` rows of ``runs/signoff.csv`` come from it:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
         fail hold/func/fast_1p32V_m40C: -0.002738 ns (at least 0), u_ref_fetch.u_reader.g_pending[0].stored[5]$_DFF_P_/Q
              to u_ref_fetch.u_reader.fill_entry[5]$_DFF_P_/D; 2 of 31573 endpoints miss
         fail hold/shift/fast_1p32V_m40C: -0.002738 ns, the same path; 2 of 45881 endpoints miss
   PASS  frozen       12 of 12 items passed
   PASS  goals        7 of 7 items passed        (cells added, removed, resized, moved 0; nets_rerouted 45, at most 65)
   PASS  drc, lvs, antenna, routing, ir, electrical, equiv, rtl, and the rest
   SIGNOFF FAIL vp8_inter_eco (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The project's own scripts then ran on the ECO's layout, all passing:

.. code-block:: text

   rule report: PASS, clock shapes 0, unpadded cells 0, reserved-track shapes 0, keep-out objects 0
   current density: PASS, 1304980 segments and vias, worst 14.2% of the limit
   scan flush: PASS, 16 chains, 15163 flops, 1536 bits checked
   reset check: PASS, rtl passed (497 samples), netlist passed (497 samples)
   utilization: PASS, 54.88% at the floorplan stage (55 +- 1 required), width to height 1.2958
   abstract check: PASS, reserved-track shapes 0, keep-out shapes 0, chip-layer shapes 0, open layers 0, clock pins 0

The release bars (``signoff run signoff/vp8_inter_eco.toml --release --out build/signoff/release_eco``) ran on the
same build into a folder of their own, after the sign-off, and failed on the same hold miss alone:

.. code-block:: text

   FAIL  slack        37 of 39 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF FAIL vp8_inter_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, faults

.. list-table:: Release 1.1 (run 08), run 09's candidate and run 10's
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
     - Run 10
   * - Setup, slow corner (sign-off)
     - +0.150 ns
     - +0.150 ns
     - +0.150 ns
   * - Hold, fast corner (sign-off)
     - +0.099 ns
     - +0.099 ns
     - **-0.003 ns** (2 endpoints in each mode)
   * - Flow's last timing, setup slow / hold fast
     - +0.076 / +0.098 ns
     - +0.076 / +0.098 ns
     - +0.076 / -0.010 ns
   * - Clock skew, latency (sign-off)
     - 0.597, 1.815 ns
     - 0.592, 1.815 ns
     - 0.590, 1.819 ns
   * - Router violations, antenna, DRC, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Rule report (clock shapes, unpadded cells, reserved-track shapes, keep-out objects)
     - 32, 0, 0, 0
     - 5, 0, 0, 0
     - 0, 0, 0, 0
   * - TAPER places: check route; scratch routes
     - none (no ECO)
     - 7; 1 + 2 + 2
     - 0; 0 + 0
   * - Cells added, removed, resized, moved; nets rerouted (goal)
     -
     - 0, 0, 0, 0; 31 (26)
     - 0, 0, 0, 0; 45 (65)
   * - Wire length (sign-off)
     -
     - 7.30383e6 um
     - 7,308,492 um
   * - Power on the workload
     - 105.7 mW
     - 105.7 mW
     - 105.7 mW

``make equivalence EQCHECK_DB=build/vp8_inter/landing.odb`` in the same clone proved the ECO's netlist equal to the
RTL (203 s). Not checked: the trials were judged on copies at four threads and not signed off; the trial that leaves
``clknet_0__001233_`` out was timed by the flow only. No cell was moved or flipped, so the ECO stays metal-only.

Next step
---------

The ECO routes each chosen net again from end to end. With the held trunks' blockages and the reserved strips
widened, the 45 nets find fewer Metal4 and Metal5 tracks and grow by 28%, which moves clock latencies by up to 0.2 ns
on single branches. Routing only the part of a trunk near its landing, with the rest of its wire held, would keep the
latencies; leaving ``clknet_0__001233_`` out (1 shape, hold +0.031 ns in the flow) is the smaller step.
