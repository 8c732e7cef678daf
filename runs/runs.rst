Runs
====

One row per run that decided something. Slack is at the slow corner for setup and at the worse corner for hold, in ns.
Figures before routing are the flow's estimates from placement or global routes. Overflow counts the gcells that the
global router marked as over capacity. DRC counts the detailed router's violations at its end.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 01
     - ``LANES`` 12 (``01_lanes.rst``)
     - synthesis
     - 0.17
     -
     -
     -
     -
     - 3,242,070
   * - 02a
     - first global route, 60 um channels (``02_cache_channels.rst``)
     - global route, stopped
     - 0.95 after the tree
     - 0
     - 0.10
     - 6% of the die
     -
     - 3,624,823
   * - 02b
     - 60 um channels, lighter layer adjustments
     - global route
     - -5.65
     - -168.3
     - -0.15
     - 9,704
     -
     -
   * - 02c
     - 120 um channels
     - global route
     - -6.08
     - -2,083
     - -1.13
     - 4,353
     -
     - 3,633,895
   * - 02d
     - 60 um channels at 30% density
     - global route
     - -9.58
     - -626.8
     - -0.41
     - 14,888
     -
     -
   * - 02e
     - 120 um channels at 30% density
     - global route
     - -11.94
     - -806.3
     - -0.32
     - 15,148
     -
     - 3,646,372
   * - 02f
     - 112 um channels, assembler fence
     - global route
     - -5.91
     - -1,558
     - -0.80
     - 14,419
     -
     -
   * - 02g
     - 112 um channels
     - detailed route, stopped
     - -1.82 after repair
     - -101.1
     - 0.007
     - 6,475
     - 9,895
     - 3,656,324
   * - 02h
     - 112 um channels, 80 um street
     - global route
     - -4.73
     - -197.1
     - -0.29
     - 1,949
     -
     -
   * - 02i
     - 130 um street
     - clock tree, failed
     -
     -
     -
     -
     -
     -
   * - 03
     - 112 um channels, 80 um street (``03_first_signoff.rst``)
     - ECO, GDS, sign-off
     - 0.187
     - 0
     - 0.131
     - 2,137
     - 0
     - 3,684,502
   * - 03t
     - port buffers, 20% slew and load margin, keep-out widened, trunk nets held by hook (trial of run 03's fixes)
     - ECO
     - 0.345
     - 0
     - 0.139
     - 2,278
     - 0
     - 3,666,500
   * - 04
     - port buffers, repair margins, trunk layers (``04_second_signoff.rst``)
     - sign-off
     - 0.224
     - 0
     - 0.058
     -
     - 0
     - about 3,666,500
   * - 05a
     - reserved strips widened by one track for every net (``05_closure_trials.rst``)
     - global route
     -
     -
     -
     - 3,394
     -
     -
   * - 05b
     - trunk nets routed alone against widened strips, then the rest
     - detailed route, stopped
     -
     -
     -
     -
     - 35,043
     -
   * - 05c
     - feeds counted against the fanout limit, reserved-track ECO
     - ECO
     - 0.683
     - 0
     - 0.131
     - 2,443
     - 0
     - 3,658,308
   * - 05d
     - 05c with the tree built from ``sg13g2_buf_4`` to ``_16`` only
     - ECO
     - 0.027
     - 0
     - 0.137
     - 2,313
     - 0
     - 3,671,183
   * - 05e
     - clock gates as leaves, copies allowed
     - clock tree, stopped
     -
     -
     -
     -
     -
     -
   * - 05f
     - 05d with vias held inside pins on Metal1 to Metal3
     - ECO, failed
     - -2.270 before repair
     -
     - 0.071
     - 2,313
     - 2
     - 3,652,560
   * - 06
     - release 1.0 from a fresh clone of ef1c436 (``06_release.rst``)
     - sign-off, PASS
     - 0.257
     - 0
     - 0.089
     - 2,443
     - 0
     - 3,658,308
   * - 07a
     - clock ports on Metal4, clock tree cells padded, vias held in pins (``07_release.rst``)
     - ECO; sign-off slack alone, PASS
     - 0.089
     - 0
     - 0.040
     -
     - 0
     -
   * - 07c to 07h
     - trunk jogs routed again inside windows, six variants (``07_release.rst``)
     - ECO, three stopped
     -
     -
     -
     -
     -
     -
   * - 07
     - release 1.1 candidate from a fresh clone of 8707300, flow of 07e (``07_release.rst``)
     - sign-off, FAIL (slack)
     - -0.111
     - -0.217
     - 0.040
     -
     - 0
     - 3,669,254
   * - 08a
     - clock regions with fixed roots and a planned trunk (``08_clock_structure.rst``)
     - route
     - -2.234
     -
     - 0.040
     - 2,290 gcells
     - 0
     -
   * - 08b
     - 08a with a 104 um street and the LEF's via resistance
     - route
     - -1.088
     -
     - -0.138
     - 2,384 gcells
     - 0
     -
   * - 08c, 08d
     - region roots left to the tree builder; SRAM branches; tree cells kept out of the street and the keep-out's
       clearance
     - clock tree, route (stopped)
     -
     -
     -
     -
     -
     -
   * - 08e
     - 08d at the 80 um street, tree of buffers alone
     - ECO
     - 0.275
     - 0
     - 0.053
     - 2,107 gcells
     - 0
     -
   * - 08f
     - 08e with the channel roots and the banks' SRAM roots at the channels' east mouths (run 08's flow)
     - route
     - -0.463
     - -2.68
     - 0.059
     - 2,269 gcells
     - 0
     -
   * - 08
     - release 1.1 candidate from a fresh clone of 7253363 (sign-off at aac44c5), flow of 08f
       (``08_clock_structure.rst``)
     - sign-off, PASS
     - 0.150
     - 0
     - 0.099
     - 2,269 entries
     - 0
     - 1,806,108
   * - 09
     - landing ECO on release 1.1's layout (rebuilt byte for byte from e07914e), 26 nets routed again around every
       other net held (``09_landing_eco.rst``)
     - sign-off, OPEN (rerouted-net goal, rule report 5)
     - 0.150
     - 0
     - 0.099
     - 2,269 entries
     - 0
     - 1,806,108
   * - 10
     - landing ECO with the trunks' double spacing kept: scope of 65 nets fixed first, 45 routed on Metal4 and Metal5
       around held trunks grown by their spacing; rule report 0 (``10_landing_eco.rst``)
     - sign-off, FAIL (hold)
     - 0.150
     - 0
     - -0.003
     - 2,269 entries
     - 0
     - 1,806,108
   * - 11
     - release 1.2: the landing ECO with a timing guard on every round, ``clknet_0__001233_``'s landing routed alone on
       its held trunk, the other 44 nets as in run 10; rule report 0 (``11_landing_eco.rst``)
     - sign-off, PASS
     - 0.150
     - 0
     - 0.030
     - 2,269 entries
     - 0
     - 1,806,108
