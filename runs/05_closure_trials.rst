Run 05: closure trials on the layout after run 04
=================================================

Run 04 left one clock buffer at a fanout of 10, 4,960 clock segments on Metal1 to Metal3 and 1,181 Metal5 clock shapes
0.22 um from a reserved track. These trials started from run 04's placed database (commit 0598ee1's flow up to
placement, unchanged since) and went through the clock tree, routing and the ECO stage. Figures before sign-off are
the flow's own, from its extraction.

Clock fanout
------------

The SRAM clock feeds were chosen from a list of trunk nets with a free load that was taken once, and the loads that
the script itself added were not counted. The eight cache-bank leaves all went to ``clknet_3_0__f_clk``, which had two
loads of its own. Each feed now carries its count, including the leaves added to it. At the clock tree stage the banks
then took three feeds, none above eight, and the ECO stage's new list of clock nets over a fanout of 8 was empty. A
sign-off run of the electrical and slack groups on the layout of 4a4ac8e passed electrical in both modes at every
corner (its only miss was the pending row with nothing left under it, which was removed).

Reserved tracks
---------------

The rule report now applies double spacing to the upper clock nets alone, as the yield rule states it for the clock
nets above the leaf buffers. Read so, run 04's layout had 34 offending shapes, all on the tracks next to a reserved
strip. Three ways of making the router keep 0.42 um were compared:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Reached
     - Result
   * - 05a
     - every reserved strip widened by one track on both sides, for every net
     - global route
     - overflow 12,289 tracks against 8,441, Metal5 capacity 594,072 against 1,033,957, tightest area 192% (143%),
       in the street between the bank columns; rejected before detailed routing
   * - 05b
     - trunk nets routed alone against widened strips (other nets marked special), then the rest against the
       present strips
     - detailed route, stopped
     - trunk pass clean; the second pass started at 63,768 violations (28,677 Metal5 spacing) and stood at 35,043
       after two iterations; the same with the trunk nets left free to move
   * - 05c
     - normal route, then an ECO round: each offending trunk net routed again with its strip widened in a window
       around the shape
     - ECO
     - 30, 9, 3, then 0 offending shapes in three rounds, no router violation left; kept

Clock shapes on Metal1 to Metal3
--------------------------------

The rule now counts every shape of an upper clock net on Metal1 to Metal3, wire, via landing or patch, that lies
outside the footprint of every cell or port pin that the net connects. On run 04's layout that gave 1,042 (32,707 shapes
taken as pin access, the longest 2.5 um), and on 05c's layout 1,015. Almost all lie at pins near a cell's edge, where
the router's Metal3 patch for the minimum area, or the landing of the via stack, passes the cell outline by less than
0.3 um:

.. list-table:: Offending shapes of 05c by the pin they serve
   :header-rows: 1

   * - Pin
     - Shapes
     - Pin's distance from the cell edge
   * - ``sg13g2_slgcp_1`` ``GCLK`` (clock gate output)
     - 417
     - 0.32 um
   * - ``sg13g2_buf_2`` ``A`` (buffers under the clock gates)
     - 417
     - 0.26 um
   * - ``sg13g2_buf_8`` ``X`` and ``A``
     - 139
     - 0.29 and 0.57 um
   * - ``clk`` and ``apb_clk`` ports on Metal2
     - 12
     - the pin is 0.2 um wide
   * - other buffers
     - 30
     -

Three changes were tried against them:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Reached
     - Clock shapes
     - Flow's setup slack after the ECO
   * - 05d
     - tree built with ``sg13g2_buf_4``, ``_8`` and ``_16`` only
     - ECO
     - 655 (465 at ``GCLK``)
     - +0.027 ns (05c: +0.683 ns)
   * - 05e
     - clock gates marked as leaves and allowed to be copied
     - clock tree, stopped
     - no gate was copied; the gates drove their registers directly, up to 222.6 ps of clock slew
     -
   * - 05f
     - 05d, and vias held inside their pins on Metal1 to Metal3 in detailed routing
     - ECO, failed
     - 380 after routing (229 at ``GCLK``); the reserved-track ECO's second round left two shorts, which the ECO
       now refuses
     -

None closes the count, and 05d and 05f cost most of the setup margin, so the flow keeps the tree and router settings
of 05c. The count stays open with its cause: the clock gate's output pin lies 0.32 um from the cell edge, and the
router extends its Metal3 patches outward.
