Top congestion between the tile rows
====================================

The first top placement (``vfe_top_place_first``) left 456 gcell edges short
of tracks at global routing, worst at the mouths of the column channels into
the 11.88 um channel between the tile rows. Routing it again with the same
placement and reading the route guides gave the picture below. All overflow
was on the horizontal layers, none on M3, M5 or M7:

::

   M2   1857670   231394   12.46%   1 / 0 / 138
   M4   1782387   326604   18.32%   1 / 0 / 104
   M6   1858811   489225   26.32%   1 / 0 / 185
   M7   2522203   370973   14.71%   0 / 0 / 0
   [INFO GRT-9011] Tightest area (259.9, 217.7) (262.2, 220.0) um: 152% of what detailed routing can fill; 13.6% of the die is above 100%.

Cause
-----

Each net was traced through its buffers to the tile pin or top register at its
ends, and the nets whose guides cross a vertical line in the channel between
the rows were counted by bus. The reference trunk (256 nets) runs there as
planned, and the column buses jog there from M7 to their pins. The tile
outputs should not run there at all, yet up to 167 of them did:

.. list-table::
   :header-rows: 1

   * - x in the row channel (um)
     - Nets crossing
     - Reference
     - Column and apron
     - Tile outputs
   * - 90
     - 621
     - 256
     - 155
     - 164
   * - 175
     - 669
     - 231
     - 148
     - 167
   * - 255
     - 669
     - 250
     - 158
     - 121

The placer had parked the registers at the top's end of every tile output in
that channel, far from their own tile, because the logic behind them lies east:

.. list-table::
   :header-rows: 1

   * - Registers
     - Tile
     - Placed at x (um)
     - Placed at y (um)
   * - ``u_desc_seq.beat_bits``
     - ``u_tile0``
     - 97 to 166
     - 217 to 227
   * - ``u_match_seq.result``
     - ``u_tile0``
     - 160 to 285
     - 217 to 223
   * - ``u_score_tag.scores``
     - ``u_tile0``
     - 227 to 304
     - 220 to 223

Each output so ran east along the channel beside the trunk, and the column
buses, which need about 300 M7 tracks over the 21 um of column pins where 280
are free, had no room left for their jogs at the mouths.

Fix
---

The 168 registers at the outputs of both tiles of a column are fenced in an
8.1 um band under the column's south tile (``fence_tile_outputs`` in
``flow/vfe_top/ports.tcl``). The outputs now leave south on M7 over the south
tile, as the plan has them, and the logic behind the registers runs east in
the band, whose horizontal layers were free.

A global route after the clock tree and repair then stopped with 65 short
edges (GRT-0232), inside the column channel between ``u_tile4`` and
``u_tile6`` and at the top of the line-buffer macros of stripe 4. Repair had
put its buffers into the column channels, where the column buses and tile
outputs pass from the band to the row channel (1,426 nets across the edge of
the channel beside ``u_tile4`` for 1,443 tracks). The column channels now get
a hard blockage over their whole height, and their 3,132 taps go, as no cell is
left there to need them. The row channel keeps its cells at a quarter of its
area while they are spread.

.. list-table::
   :header-rows: 1

   * - Run
     - Short edges
     - Worst gcell
     - Die over what detailed routing fills
     - Placement WNS (ps)
   * - first placement
     - 456 (149%)
     - (260, 218)
     - 14%
     - +89
   * - output registers fenced, placement
     - 0
     - 121% at (50, 60)
     - 8.3%
     - +35.6
   * - the same, after the tree and repair
     - 65, stopped
     - 156% at (202, 80)
     - 10%
     - 
   * - column channels blocked, after the tree and repair
     - 0
     - 148% at (257, 220)
     - 12%
     - +56.3

The worst placement path of the second row runs from ``rst_n`` through the
reset bypass mux, whose synthesized form keeps a path from the pin in
functional mode. The row channel is still the most crowded place at the
column pins of ``u_tile6``: 517 nets cross it at x = 255 um, 258 of them the
reference trunk. A tile pin order with the column buses spread over more of
the edge would relieve it.
