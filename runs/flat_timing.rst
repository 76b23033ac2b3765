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

``make flat-timing-top`` read the top's sign-off export and extracted
parasitics of ``build/vfe_top/final/vfe_top.def`` (SHA-256 ``56caa08ff56a``, the
routed database after its repair on extracted wires) with the eight tiles of
the run above, and the constraints that give the tiles' scan ports a second
cycle. It took about
8 minutes on four threads. The top's run then held only its typical SPEF, which
serves both corners because ASAP7 has one set of RC rules. The tile's SS, TT
and FF files are byte for byte the same. Every path
meets at both corners.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup endpoints
     - SS setup (ps)
     - FF hold (ps)
   * - Top register into a tile register
     - 3,664
     - +181.65
     - +44.10
   * - Tile register out to a top register
     - 672
     - +486.47
     - +32.29
   * - Scan input into a tile
     - 24
     - +865.03
     - +82.10
   * - Tile out to a scan output
     - 24
     - +1034.17
     - +123.24
   * - Inside a tile
     - 77,336
     - +54.63
     - +6.64
   * - Top register to top register
     - 21,558
     - +53.76
     - +6.85
   * - Input port to top register
     - 1,249
     - +63.49
     - +2.93
   * - Top register to output port
     - 107
     - +135.47
     - +37.85

Over all paths the worst setup is +53.76 ps at SS and +203.41 ps at FF, and the
worst hold +12.13 ps at SS and +2.93 ps at FF. No endpoint's worst path runs
from one tile to another.

::

   flat_timing: SS setup vfe_top into a block: 3664 endpoints, worst 181.65 ps (u_ref_bcast.query_unit[1]$_DFF_P_/QN to u_tile1/query_target[1]$_DFF_P_/D), 0 failing, TNS 0.00 ps
   flat_timing: FF hold vfe_top into a block: 3607 endpoints, worst 44.10 ps (g_stripe[7].u_line_buffer.col_pixels[115]$_DFF_P_/QN to u_tile7/column[115]$_DFF_P_/D), 0 failing, TNS 0.00 ps
   flat_timing: FF hold block out to vfe_top: 676 endpoints, worst 32.29 ps (u_tile0/u_descriptor.desc_bits[12]$_DFF_P_/QN to u_desc_seq.beat_bits[12]$_DFF_P_/D), 0 failing, TNS 0.00 ps
   flat_timing: SS hold inside a block: flat 20.85 ps, block alone 20.85 ps, difference +0.00 ps
   flat_timing: FF hold inside a block: flat 6.64 ps, block alone 6.64 ps, difference +0.00 ps

The tightest crossing at SS is a query bit from the broadcast into ``u_tile1``.
Its launching register is clocked at 483 ps and the capturing register at
403 ps, so the tile takes 79 ps of skew against setup and still has 182 ps
left. For hold at FF the tile's registers are clocked later than the top's
(``u_tile7/column[115]`` at 272 ps against 240 ps for the line buffer's
register), and the top's registers later than the tile's on the way out
(280 ps against 248 ps), which the wires cover by 44 and 32 ps.

Paths inside the tiles read exactly as in the tile by itself, at both corners.
The 4 to 6 ps of hold that a block can lose when it is timed flat did not
appear here. Both launch and capture of such a path share the top's tree up to
the tile's clock pin, and the reconvergence credit removes that shared part.

The SPEF files leave 473 drivers unannotated: the 25 carry outputs of every
tile, 9 of the top's own, and 264 SRAM read-data bits, none of which drives a
load.

The signed-off layout
---------------------

After the grid was redrawn and the SRAMs got clock gates, ``make
flat-timing-top SIGNOFF_TOP=...`` read the export and extracted parasitics of
a sign-off run of the electrical, power and drop checks on
``build/vfe_top/final/vfe_top.def`` (SHA-256 ``60d421b64510``), the layout
that the third whole sign-off judged (``vfe_top_signoff_third``), with the
tiles of the run above. Every path meets at both corners, and the paths inside
the tiles read as in the tile alone (+0.02 ps at SS setup).

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup endpoints
     - SS setup (ps)
     - FF hold (ps)
   * - Top register into a tile register
     - 3,661
     - +156.03
     - +47.77
   * - Tile register out to a top register
     - 672
     - +437.49
     - +26.22
   * - Scan input into a tile
     - 24
     - +913.37
     - +95.67
   * - Tile out to a scan output
     - 24
     - +906.97
     - +165.72
   * - Inside a tile
     - 77,339
     - +54.63
     - +6.64
   * - Top register to top register
     - 21,631
     - +99.99
     - +7.68
   * - Input port to top register
     - 127
     - +113.90
     - +11.90
   * - Top register to output port
     - 107
     - +230.58
     - +32.37

Over all paths the worst setup is +54.63 ps at SS, inside a tile, and the
worst hold +6.64 ps at FF, also inside a tile.

::

   flat_timing: SS setup vfe_top into a block: 3661 endpoints, worst 156.03 ps (u_ref_bcast.match_clear$_SDFF_PP0_/QN to u_tile3/clear$_SDFF_PP0_/D), 0 failing, TNS 0.00 ps
   flat_timing: FF hold vfe_top into a block: 3619 endpoints, worst 47.77 ps (g_stripe[0].u_line_buffer.col_pixels[48]$_DFF_P_/QN to u_tile0/column[48]$_DFF_P_/D), 0 failing, TNS 0.00 ps
   flat_timing: FF hold block out to vfe_top: 680 endpoints, worst 26.22 ps (u_tile4/u_descriptor.desc_valid$_SDFF_PP0_/QN to u_desc_seq.beat_valid[4]$_SDFF_PP0_/D), 0 failing, TNS 0.00 ps
   flat_timing: SS setup inside a block: flat 54.63 ps, block alone 54.62 ps, difference +0.02 ps
   flat_timing: FF hold inside a block: flat 6.64 ps, block alone 6.64 ps, difference +0.00 ps
   flat_timing: PASS

Earlier databases
-----------------

The top was rebuilt twice while this record was written. Each flat run passed.

.. list-table::
   :header-rows: 1

   * - Database (DEF SHA-256)
     - Parasitics
     - Into a tile, SS setup (ps)
     - Into a tile, FF hold (ps)
     - Out of a tile, FF hold (ps)
     - All, FF hold (ps)
   * - ``6b3b98e85e83``
     - sign-off
     - +187.76
     - +36.92
     - +34.66
     - +5.88
   * - ``05d9486299cf``
     - layout's own
     - +87.30
     - +35.89
     - +32.84
     - +5.49
   * - ``56caa08ff56a``
     - sign-off
     - +181.65
     - +44.10
     - +32.29
     - +2.93

The second database was timed with the parasitics that the layout flow wrote,
because its sign-off had not run. On the tile alone those parasitics move the
worst slack by up to 2.3 ps against the sign-off's, so most of the 100 ps drop
of that database's worst setup crossing (the broadcast's ``ref_data[242]`` into
``u_tile7``, whose data arrived at 1190 ps instead of 1085 ps) belongs to the
database itself.

Not checked
-----------

For the databases before the signed-off one, the top's own sign-off timing had
not finished when they were timed flat. Flat timing was run in the
functional mode only. The SRAMs have a typical view only, derated by 10% each
way in the constraints, so paths through them are estimates. In the flat run,
the mean clock arrival that the top's port budgets count from is taken over the
tiles' registers as well as the top's own, so port paths (the worst hold at FF
among them) can differ a little from the top's sign-off.

The script failed as intended on a top folder without a netlist, and on a tile
folder whose report had been replaced by a sign-off run still in progress.

The layout with descriptors across stripe edges
-----------------------------------------------

``make analysis`` read the sign-off run of the layout of
``vfe_top_stripe_edges`` (SHA-256 ``454725000809``), with the tile's whole
sign-off run of the same RTL, and ``make signoff`` repeated it from a fresh
clone on the same layout (``make_signoff_first``). Every path meets at both
corners. The paths inside the tiles read as in the tile alone.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup endpoints
     - SS setup (ps)
     - FF hold (ps)
   * - Top register into a tile register
     - 3,654
     - +246.96
     - +38.97
   * - Tile register out to a top register
     - 673
     - +465.79
     - +28.07
   * - Scan input into a tile
     - 24
     - +964.87
     - +86.01
   * - Tile out to a scan output
     - 24
     - +1,021.03
     - +117.65
   * - Inside a tile
     - 77,346
     - +54.63
     - +6.64
   * - Top register to top register
     - 23,304
     - +45.89
     - +6.04
   * - Input port to top register
     - 126
     - +102.48
     - +13.83
   * - Top register to output port
     - 107
     - +226.94
     - +33.41

Over all paths the worst setup is +45.89 ps at SS, in the top's suppression,
and the worst hold +6.04 ps at FF, in a line buffer's scan path. Both equal
the top's own sign-off. FF setup reads 4.75 ps below the top's sign-off
(+224.93 against +229.67 ps).
