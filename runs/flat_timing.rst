Flat timing across the hierarchy
================================

The top places eight copies of the hardened tile, and its own sign-off times
each copy by the tile's Liberty model, which leaves out the paths inside the
tile and the tile's clock tree as the top's tree drives it. ``make
flat-timing-top`` times the top flat instead: the top's final netlist linked
with the tile's final netlist for every copy, each level's extracted
parasitics (the tile's under each instance name), the kit's libraries of the
flavours that the netlists use and the SRAMs' Liberty, at SS and FF in the
functional mode, with ``::clock_tree_built`` set and every clock propagated as
in sign-off. ``scripts/flat_timing.py`` sorts the worst path to each endpoint by
where it starts and ends (a port, the top's own cells, or a tile) and fails on
negative slack or on a missing file.

The tile by itself
------------------

``make flat-timing-tile`` times the tile alone in the same way, from the whole
sign-off run of ``build/vfe_tile/final/vfe_tile.def`` (SHA-256
``e6bc494cd462``, verdict PASS). It agrees with that run to the hundredth of a
picosecond, and the script fails if the two differ by more than 1 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Flat (ps)
     - Sign-off (ps)
     - Difference (ps)
   * - SS
     - setup
     - +51.30
     - +51.30
     - 0.00
   * - SS
     - hold
     - +19.54
     - +19.54
     - 0.00
   * - FF
     - setup
     - +126.09
     - +126.09
     - 0.00
   * - FF
     - hold
     - +6.54
     - +6.54
     - 0.00

::

   flat_timing: FF hold port to vfe_tile: 468 endpoints, worst 6.54 ps (ref_data[238] to reference_bits[238]$_DFF_P_/D), 0 failing, TNS 0.00 ps
   flat_timing: FF hold vfe_tile to vfe_tile: 9667 endpoints, worst 6.64 ps (g_unit[2].g_present.u_hamming.query[233]$_DFF_P_/QN to g_unit[3].g_present.u_hamming.u_popcount.group_count[71]$_DFF_P_/SI), 0 failing, TNS 0.00 ps

The worst register-to-register hold inside the tile is 6.64 ps at FF, on a scan
input. Sign-off's experience is that hold inside a block reads 4 to 6 ps worse
flat than alone, so this path is the one to watch at the top. Both SPEF files
leave 25 drivers unannotated, all of them full-adder carry outputs (``CON``)
that drive nothing.

The top
-------

The top had not finished routing while this record was written: its first
route stopped at extraction with 2272 layout faults and no parasitics, and the
second was still in detailed routing. There is no top result yet. The script's
mechanics were tried on the top's globally routed netlist with the tiles'
parasitics and no top parasitics (about 5 minutes a corner), which linked the
eight tiles and sorted 104,582 setup endpoints, but those figures stand for no
layout and are not recorded.

The script failed as intended on a top folder without a netlist, and on a tile
folder whose report had been replaced by a sign-off run still in progress.
