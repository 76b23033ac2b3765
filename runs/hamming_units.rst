Hamming units per tile
======================

The plan sized the tile at about 26,000 cells with three Hamming units of about
3,500 cells each, and accepted two to four once trial synthesis gave the area.
Trial synthesis of ``vfe_tile`` (LVT cells at the SS corner, 888 ps clock,
27 ps uncertainty, 5% derate, no scan or layout) gave these figures:

.. list-table::
   :header-rows: 1

   * - Units
     - Cells
     - Registers
     - Cell area (um2)
     - Slack estimate (ps)
   * - 2
     - 13,765
     - 4,206
     - 2,180.9
     - +11
   * - 3
     - 15,221
     - 4,625
     - 2,429.6
     - +10
   * - 4
     - 16,375
     - 5,044
     - 2,679.3
     - +4

A unit costs about 1,150 to 1,460 cells, far less than the planned 3,500,
because the carry-save popcount maps to compact full-adder cells. Four units
come nearest the planned 26,000 cells, so ``TILE_HAMMING_UNITS`` is 4 and a
matching batch has 32 queries. The plan gives the die for four units as about
455 x 350 um. The tile keeps well under the specification's ceiling of 52,000
cells.

The slack figures come from synthesis's own estimate. Placed timing of the
tile is in the flow's run records.
