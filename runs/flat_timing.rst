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

``make flat-timing-top`` read the top's sign-off layout and parasitics of
``build/vfe_top/final/vfe_top.def`` (SHA-256 ``6b3b98e85e83``, the routed
database after its repair on extracted wires) with the eight tiles of the run
above, in about 8 minutes on four threads. Every path meets at both corners.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup endpoints
     - SS setup (ps)
     - FF hold (ps)
   * - Top register into a tile register
     - 3,662
     - +187.76
     - +36.92
   * - Tile register out to a top register
     - 672
     - +416.20
     - +34.66
   * - Inside a tile
     - 77,338
     - +54.63
     - +6.64
   * - Top register to top register
     - 21,554
     - +95.35
     - +5.88
   * - Input port to top register
     - 1,249
     - +64.84
     - +6.13
   * - Top register to output port
     - 107
     - +272.79
     - +28.43
   * - All
     - 104,582
     - +54.63
     - +5.88

At SS the worst hold is +15.87 ps and at FF the worst setup is +220.85 ps. No
endpoint's worst path runs from one tile to another.

::

   flat_timing: SS setup vfe_top into a block: 3662 endpoints, worst 187.76 ps (u_ref_bcast.ref_data[242]$_DFF_P_/QN to u_tile7/reference_bits[242]$_DFF_P_/D), 0 failing, TNS 0.00 ps
   flat_timing: FF hold vfe_top into a block: 3610 endpoints, worst 36.92 ps (g_stripe[7].u_line_buffer.col_pixels[118]$_DFF_P_/QN to u_tile7/column[118]$_DFF_P_/D), 0 failing, TNS 0.00 ps
   flat_timing: FF hold block out to vfe_top: 679 endpoints, worst 34.66 ps (u_tile0/result_data[31]$_DFF_P_/QN to u_match_seq.result[31]$_DFF_P_/D), 0 failing, TNS 0.00 ps
   flat_timing: SS hold inside a block: flat 20.85 ps, block alone 20.85 ps, difference +0.00 ps
   flat_timing: FF hold inside a block: flat 6.64 ps, block alone 6.64 ps, difference +0.00 ps

The tightest crossing at SS is the reference broadcast into the far tile. Its
launching register in the broadcast is clocked at 485 ps and the capturing
register in ``u_tile7`` at 420 ps, so the tile takes 65 ps of skew against
setup and still has 188 ps left. For hold at FF the tile's registers are clocked
later than the top's (``u_tile7/column[118]`` at 293 ps against 258 ps for the
line buffer's register), which the wire from the top's register covers with
37 ps to spare.

Paths inside the tiles read exactly as in the tile by itself, at both corners.
The 4 to 6 ps of hold that a block can lose when it is timed flat did not
appear here. Both launch and capture of such a path share the top's tree up to
the tile's clock pin, and the reconvergence credit removes that shared part.

The top's SPEF leaves 486 drivers unannotated: the 25 carry outputs of every
tile, 22 of the top's own, and 264 SRAM read-data bits that drive nothing.

Not checked
-----------

The top's whole sign-off was still running, so its own setup and hold figures
could not yet be set against these. Flat timing was run in the functional mode
only. The SRAMs have a typical view only, derated by 10% each way in the
constraints, so paths through them are estimates. In the flat run, the mean
clock arrival that the top's port budgets count from is taken over the tiles'
registers as well as the top's own, so port paths can differ a little from the
top's sign-off.

The script failed as intended on a top folder without a netlist, and on a tile
folder whose report had been replaced by a sign-off run still in progress.
