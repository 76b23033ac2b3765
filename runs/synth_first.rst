First synthesis
===============

Both levels were synthesized at the SS corner (0.63 V, 100 C) against the
functional constraints: 888 ps clock, 27 ps setup uncertainty, 5% derate, LVT
first with SLVT allowed. Flip-flops are limited to those with a scan twin,
registers keep their names and polarity, and the Hamming unit stays a module so
that its cells carry its path. The figures are synthesis's own estimate of the
layout; the tile's placed timing is in ``tile_place_first``.

Tile for each number of Hamming units (``make hamming-counts``):

.. list-table::
   :header-rows: 1

   * - Units
     - Cells
     - Flip-flops
     - Area (um2)
     - SLVT (% of cells)
     - Estimated slack (ps)
   * - 2
     - 13,836
     - 4,212
     - 2,183.6
     - 1.7
     - +2
   * - 3
     - 15,140
     - 4,634
     - 2,432.6
     - 1.7
     - +2
   * - 4
     - 16,535
     - 5,056
     - 2,685.9
     - 2.0
     - -7

A unit adds about 1,300 to 1,400 cells and 250 um2, under half of the planned
3,500 cells. Even four units leave the tile at 16,535 cells against the planned
26,000, so its outline comes out near 68 um square rather than the planned
80 um.

The only miss, at four units, is a tile output (``u_corner.score[5]`` to
``score[5]``). Synthesis counts an output delay from the clock's source and
takes the tree's latency off the register's side, while the constraints count
port delays from the mean clock arrival at the registers once the tree is built.
The same path has 54 ps of slack or more after placement, so nothing was changed
for it.

Top with the tile as a black box and the three SRAM libraries last:
29,209 cells, 9,466 flip-flops, 34,259 um2 with the 24 macros, 0.5% SLVT, and
an estimated 4 ps of slack. The latest path runs from ``u_input.row[0]`` to
``u_desc_seq.state[2]``.

Not checked here: the top's placed timing, and the tile's share of SLVT after
clock tree and routing repair.
