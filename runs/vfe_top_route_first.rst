Top detailed routing
====================

The top was routed from its clock-tree stage on the flow's own extraction at
SS and FF. The first detailed routes did not close. The router's markers were
shorts on M7 at the lower edge of the south tiles, where the column buses rise
over the tiles and two nets had been given one M7 track. Extraction then
stopped on the faults (``RCX-0577``: 2,272 faults in the first route, 10 in a
later one).

Two changes followed (commit ``e100ec0``). Repair on global routes was taken
out, because it had buffered about 22,000 nets for margin alone and crowded
the band under the tiles. The nets left sharing an M7 track over a tile are
rerouted, and hold is repaired on the routed layout with those tracks blocked
(``flow/vfe_top/eco.tcl``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Router markers
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - Global route, before the change
     - 
     - +58.7
     - +8.4
   * - Detailed route and repair, after it
     - 6 (metal spacing on M4)
     - +64.8
     - +5.5

::

   Violations left: 6 Metal Spacing on M4.
   [WARNING DRT-9910] 6 violations are left after 4 rounds; this layout does not close.
   [INFO ANT-0002] Found 0 net violations.

The timing figures come from the flow's extraction, not from sign-off. What
failed or went unchecked: the six markers are open, the top has no GDS and no
whole sign-off run, and this layout was built from the RTL before the register
bridge fix of commit ``eac9135``, so it must be rebuilt before sign-off.
