Tile port budgets at 1,200 MHz
==============================

The tile's port budgets split each crossing between the top and the tile. At
1,125 MHz the tile took 650 ps in each direction from its mean clock arrival,
and the top the rest. At 0.833 ns that left the tile 833 - 27 - 650 = 156 ps
on every port path, and release 1.1's tile, timed at the new period, read
+2.04 ps on them (``grade_1200_start``). This record measures what the top of
the grade uses, for the split in the specification's tile port budgets.

What was run
------------

The first layouts of the grade were built with the flow of commit
``c6896e6`` (hold repair at the ends' own pins) and the tile's 1,125 MHz
budgets: the tile, signed off as ``vfe_tile_1200`` (every check passed but
``record``, which had no row yet; setup +23.3 ps at SS, hold +2.4 ps at FF),
and the top to its routed database. Flat timing read both, with the tile's
sign-off parasitics and the top's own extraction, one corner in a session::

   VFE_GRADE=1200 python3 scripts/flat_timing.py OUT build/signoff/vfe_tile_1200 \
     --top vfe_top --netlist TOP/vfe_top.v --spef TOP/vfe_top.spef \
     --block vfe_tile=build/signoff/vfe_tile_1200 --sdc constraints/vfe_top_func.sdc --threads 2

Flat timing met setup at SS with +41.4 ps and hold at FF with +2.5 ps. The
script now also writes, for each tile input, the latest arrival at its loads
at SS against the mean clock arrival of that tile's registers
(``input_late`` in ``block_inputs.tsv``), beside the earliest at FF.

Results
-------

The latest arrival is the top's use of the maximum input delay, and the
earliest at FF, less 10 ps, bounds the minimum input delay. Each figure is
the worst over the port's bits and the eight tiles.

.. list-table::
   :header-rows: 1

   * - Tile inputs
     - Latest at SS (ps)
     - Earliest at FF (ps)
   * - ``ref_data``
     - 608.9
     - 66.3
   * - ``result_select``, ``mode_*``, ``query_unit``
     - 477.7
     - 91.5
   * - ``corner_threshold``
     - 381.1
     - 67.1
   * - ``apron_pixels``
     - 375.9
     - 24.9
   * - ``ref_index``
     - 364.8
     - 43.5
   * - ``col_pixels``
     - 355.4
     - 18.1
   * - ``ref_valid``
     - 323.3
     - 70.4
   * - ``desc_start``
     - 314.0
     - 33.8
   * - ``match_clear``
     - 289.9
     - 43.6
   * - ``query_load``
     - 258.5
     - 19.3
   * - ``col_row_start``, ``col_valid``
     - 149.6
     - 17.7

The reference data crosses the die from the broadcast registers, and its
latest bit reaches ``u_tile7`` 608.9 ps after that tile's mean, so the top
needs most of the 650 ps on the inputs. The outputs are different. The worst
path out of a tile, ``u_tile3/u_descriptor.desc_bits[10]`` to
``u_desc_seq.beat_bits[106]``, leaves the tile pin 160 ps after the tile's
mean and keeps +448.0 ps at SS, so the top uses under 200 ps of the output
window, and most of that is its hold delay cells on the same net.

Against release 1.0's top, whose minimums the 1,125 MHz grade uses,
``query_load`` now arrives 34 ps earlier (19.3 against 53.1 ps) and
``col_pixels`` 4 ps earlier. Both grades' minimums must hold for the next
layouts, so the grade takes the earlier of the two tops for each port.

What followed
-------------

A split by these figures was tried: each input group its latest arrival with
50 ps to spare, rounded up to 25 ps (650 ps kept for the reference data, 525
for the mode and select inputs, 425 for the pixel, threshold and match
inputs, 200 for ``col_valid`` and ``col_row_start``), and 450 ps on the
outputs. The tile met setup at SS on its own extraction, +21.5 ps after the
route. The top's detailed route then ended its seventh iteration with 848
violations, 703 of them shorts on M7 along the south edge of the south tiles
(``8_route_drc.rpt``), between 39 nets that setup repair had buffered across
the tiles, such as ``rebuffer241802`` at (145.4, 139.1) um below ``u_tile2``
to ``rebuffer241803`` at (152.0, 222.8) um in the channel above it. The run
was stopped there, and the grade keeps 650 ps in each direction, with the
minimum delays below.

Not run
-------

The top was timed on its own extraction, not on a sign-off run of it. The
output figure comes from the reported worst paths out of the tiles, not from
every output pin: the timer gives no required time on the hierarchical pins
of a flat netlist, so the script writes none.
