Top detailed routing
====================

The top was routed on M2 to M7 from the clock tree of ``vfe_top_clock``
(``make route-top``, then ``make eco-top``). Five detailed routes were needed
before one closed but for six markers; each decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Detailed route
     - Cause found
   * - column channels blocked
     - 
     - 7,052 left after 5 rounds (stopped)
     - row channel crowded at the mouths of the column channels
   * - column buffers in one strip of rows
     - 
     - 316,233 after round 0, 1,127,317 after round 1 (stopped)
     - 1,480 buffers packed solid under each south tile
   * - column buffers spread over ten levels
     - 82,425
     - 1,125 after 8 rounds, falling no more (stopped)
     - repair_design on global routes added 34,018 buffers
   * - no repair_design on global routes
     - 52,353
     - 72 after the time limit, 22 after rerouting 18 nets
     - nine pairs of nets sharing an M7 track over a tile
   * - routed again with those tracks blocked (``9_eco``)
     - 52,353
     - 6
     - M4 pins at the foot of stacked score-line macros

Row channel mouths
------------------

The first route left its markers (mostly end-of-line spacing and shorts on M2,
M4 and M6) in the row channel where the column channels between columns 1 and
2 and between columns 2 and 3 open into it. The reference trunk entered the row
channel there from the band and ran east and west to every tile's reference
pins. Each net that feeds tiles in more than one column now gets one BUFx4f per
column in the band under its south tile, level with the pins
(``buffer_tile_columns`` in ``flow/vfe_top/ports.tcl``), so each branch rises to
both tiles of its column and the trunk runs in the band. At the global route of
the placement, the nets crossing the row channel at x = 245 um fell from 310 to
100, and at x = 165 um from 375 to 99.

Placed all at one depth, the buffers of a column were legalized into a solid
strip of rows under the tile, and the first rounds of routing there ended with
over a million markers. They now step down the band over ten levels, 4 um
apart.

Repair on global routes
-----------------------

``repair_design`` on the global routes found 10 slew violations, but buffered
22,336 nets that it judged too close to their limits or in need of sharper
edges over the tiles:

::

   [INFO RSZ-9914] 12187 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0034] Found 10 slew violations.
   [INFO RSZ-9972] Found 15562 net(s) into or over blocks that need sharper edges.
   [INFO RSZ-0038] Inserted 34018 buffers in 22336 nets.

The stage now repairs setup and hold only. Without it the global route met
setup by +58.7 ps at SS and hold by +8.4 ps at FF, with 52,353 cells.

Shorts over the tiles
---------------------

The route stalled with two nets on one M7 track over the whole height of a
tile, in nine places. Over a tile no layer runs across (M6 is the tile's, M8
carries power only), so none of the router's windows can move such a wire off
its track, and routing both nets again from scratch chose the same track. The
route stage now routes again the nets that the router reports shorted on M7, and
the repair stage (``flow/vfe_top/eco.tcl``) blocks each remaining shorted track
over its stretch while both nets are routed anew, then removes the blockage.
That cleared all four that were left.

::

   eco: M7 short at x 71.040 um from 148.9 to 219.1 um between _09706_ and column_net250160 routed again
   eco: M7 short at x 109.376 um from 148.9 to 219.1 um between _09749_ and net254656 routed again
   eco: M7 short at x 130.816 um from 148.9 to 219.1 um between _09869_ and column_net250771 routed again
   eco: M7 short at x 314.240 um from 148.9 to 219.1 um between column_net250648 and net270436 routed again
   [WARNING DRT-9910] 6 violations are left after 4 rounds; this layout does not close.

A setup pass on the extracted wires of this stage resized 30,872 cells, most of
them down, added 4,452 buffers and ended at -54.3 ps once routed again. The
stage now repairs hold alone, without shrinking cells.

Result
------

Slack on the layout's own extraction, SS and FF in one session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global route
     - Routed, before repair
     - Final (``9_eco``)
   * - Setup WNS at SS (ps)
     - +58.7
     - +123.4
     - +64.8
   * - Setup WNS at FF (ps)
     - +214.0
     - +281.0
     - +224.6
   * - TNS (ps)
     - 0
     - 0
     - 0
   * - Hold at SS (ps)
     - +25.7
     - -24.8
     - +16.6
   * - Hold at FF (ps)
     - +8.4
     - -22.4
     - +5.5

The last six markers were M4 spacing where the router enters ``rd_out[0]``
of the six score-line macros that stand on another in their stacks. The pin
lies 48 nm above the macro's foot and the macro below abutted it, so no way in
kept its spacing (DRT-9934 named these six pins before routing started). The
stacked score-line macros now stand 2.16 um apart (``score_gap`` in
``flow/vfe_top/settings.tcl``).

The layout was then built again from synthesis, on the RTL with the register
bridge fix and the tile's views of its signed-off run, with that gap. Its
detailed route closed with no marker in 175 s, and the nine shared M7 tracks
did not come back:

::

   [INFO DRT-0199]   Number of violations = 14731.
   [INFO DRT-0199]   Number of violations = 335.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO LPN-0001] detailed_route: wall 174.78 s, cpu 675.49 s, peak 3222 MB

Run times on six threads: the first layouts took about 3.5 minutes to place,
3 for the tree with repair, 5 for global routing with repair, 20 for the
detailed route to its time limit and 15 more for the rerouting round. The
rebuilt layout went from synthesis to GDS in 8 minutes 11 s.
