Grade 1,200 MHz: release 1.1 timed at 0.833 ns
==============================================

Release 1.1 was signed off at 1,125 MHz (0.888 ns) on both levels. Before
the 1,200 MHz grade (0.833 ns) gets a layout of its own, the routed views of
release 1.1 were timed again with the grade's constraints, so that you can see
which paths fail and of what kind they are. Every session loads SS alone and
checks setup in the functional mode, with ``::clock_tree_built`` set, every
clock propagated and the recovery and gated-clock checks on, as in sign-off.
The netlists and SPEF files are the hand-off views of release 1.1, the tile's
Liberty model is the hand-off ``vfe_tile_SS.lib``, and the kit's LVT and SLVT
libraries and the SRAMs' typical Liberty are picked as for flat timing.

``scripts/path_classes.py`` drives one session of ``scripts/path_classes.tcl``
per level and sorts the worst path to every setup endpoint into a class by
where it starts and ends. The first class that fits is taken, in this order.

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - ports
     - from a top-level input or to a top-level output port
   * - SRAM address and read
     - to an input pin of an SRAM, or from an SRAM output (the line SRAMs of
       the suppression unit included)
   * - into the tiles
     - to a tile's input pin (top alone), or to a tile register launched
       outside that tile (flat)
   * - out of the tiles
     - from a tile's output pin, or from a tile register to the top
   * - tile internal
     - both ends in the same tile
   * - suppression and merger
     - either end under ``u_feature_path.u_nms`` or ``u_feature_path.u_merger``
   * - top internal
     - every other top register to top register path

For the tile alone the tile's own ports take the place of the tiles' pins, so
a path from an input port is "into the tiles" and one to an output port "out
of the tiles". On the worst path of each class the script counts the cells
between launch and capture (logic depth), the share of net delay in the path
delay from the launching clock pin, the hold-repair cells (``HB1xp67`` to
``HB4xp67`` and instances named ``hold*``) with their delay, and the SLVT
cells.

Running it
----------

On a build's sign-off runs, ``make path-classes GRADE=1200`` times the three
levels one after another. On release 1.1 the hand-off files were named
instead, from the repository root, with ``REL11`` the build folder of a fresh
clone of ``c9611ff`` after ``make signoff`` and ``make handoff`` and ``OUT`` a
folder for the results::

   H=REL11/handoff
   S=REL11/signoff
   O=OUT/g1200
   VFE_GRADE=1200 python3 scripts/path_classes.py $O --level tile \
     --netlist $H/vfe_tile/vfe_tile.v --spef "$H/vfe_tile/vfe_tile_{corner}.spef" \
     --report $S/vfe_tile/report.json --threads 2
   VFE_GRADE=1200 python3 scripts/path_classes.py $O --level top \
     --netlist $H/vfe_top/vfe_top.v --spef "$H/vfe_top/vfe_top_{corner}.spef" \
     --tile-lib "$H/vfe_tile/vfe_tile_{corner}.lib" \
     --report $S/vfe_top/report.json --def $S/vfe_top/layout/final.def --threads 2
   VFE_GRADE=1200 python3 scripts/path_classes.py $O --level flat \
     --netlist $H/vfe_top/vfe_top.v --spef "$H/vfe_top/vfe_top_{corner}.spef" \
     --tile-netlist $H/vfe_tile/vfe_tile.v --tile-spef "$H/vfe_tile/vfe_tile_{corner}.spef" \
     --report $S/vfe_top/report.json --def $S/vfe_top/layout/final.def --threads 4

The same three commands with ``VFE_GRADE=1125`` and ``O=.../g1125`` give the
check against release 1.1. A session takes under a minute for the tile, a few
minutes for the top alone and about a quarter of an hour flat.

The script stops with a ``FAIL`` line and exit code 1 when an input is
missing, when the session fails or when a report cannot be read back (for
example a class's worst path that is missing from the JSON report). With a
misspelt SPEF name it printed::

   path_classes: FAIL: the vfe_tile parasitics REL11/handoff/vfe_tile/vfe_tile_SS.spf does not exist

Check against release 1.1
-------------------------

At 0.888 ns the sessions give the sign-off figures of release 1.1 to the
hundredth of a picosecond.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (ps)
     - This run at 0.888 ns (ps)
     - This run at 0.833 ns (ps)
   * - tile alone
     - +57.04
     - +57.04
     - +2.04
   * - top alone
     - +38.36
     - +38.36
     - −16.64
   * - flat
     - +38.36
     - +38.36
     - −16.64

The grade changes only the period. The port budgets (650 ps at the tile, 400
and 445 ps at the top), the uncertainty and the derates stay, so every
single-cycle path loses exactly 55 ps and the classes keep their worst paths.
The figures agree with the expected +2 ps for the tile and about −17 ps for
the top.

Classes at 0.833 ns
-------------------

Counts are endpoints below 0 and below +60 ps. The slack at 0.888 ns is given
for the same worst path.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Worst at 0.833 (ps)
     - Worst at 0.888 (ps)
     - < 0
     - < +60
     - Depth
     - Wire share
     - Hold cells (ps)
     - SLVT cells
   * - tile
     - into the tiles
     - +2.04
     - +57.04
     - 0
     - 322
     - 2
     - 2.4%
     - 1 (80.3)
     - 1
   * - tile
     - out of the tiles
     - +5.57
     - +60.57
     - 0
     - 89
     - 2
     - 4.7%
     - 0
     - 0
   * - tile
     - tile internal
     - +20.64
     - +75.64
     - 0
     - 120
     - 17
     - 0.2%
     - 0
     - 1
   * - top
     - suppression and merger
     - −16.64
     - +38.36
     - 1
     - 33
     - 19
     - 0.4%
     - 3 (167.3)
     - 0
   * - top
     - top internal
     - +19.43
     - +74.43
     - 0
     - 22
     - 31
     - 10.0%
     - 0
     - 30
   * - top
     - SRAM address and read
     - +34.87
     - +89.87
     - 0
     - 6
     - 20
     - 14.4%
     - 1 (61.0)
     - 15
   * - top
     - ports
     - +42.35
     - +97.35
     - 0
     - 2
     - 8
     - 7.6%
     - 0
     - 7
   * - top
     - into the tiles
     - +205.16
     - +260.16
     - 0
     - 0
     - 9
     - 24.3%
     - 0
     - 0
   * - top
     - out of the tiles
     - +438.52
     - +493.52
     - 0
     - 0
     - 1
     - 4.7%
     - 1 (106.2)
     - 0
   * - flat
     - suppression and merger
     - −16.64
     - +38.36
     - 1
     - 33
     - 19
     - 0.4%
     - 3 (167.3)
     - 0
   * - flat
     - top internal
     - +19.43
     - +74.43
     - 0
     - 22
     - 31
     - 10.0%
     - 0
     - 30
   * - flat
     - tile internal
     - +20.64
     - +75.64
     - 0
     - 960
     - 17
     - 0.2%
     - 0
     - 1
   * - flat
     - SRAM address and read
     - +34.87
     - +89.87
     - 0
     - 6
     - 20
     - 14.4%
     - 1 (61.0)
     - 15
   * - flat
     - ports
     - +47.21
     - +102.21
     - 0
     - 2
     - 8
     - 7.5%
     - 0
     - 7
   * - flat
     - into the tiles
     - +203.85
     - +258.85
     - 0
     - 0
     - 10
     - 21.7%
     - 0
     - 0
   * - flat
     - out of the tiles
     - +444.12
     - +499.12
     - 0
     - 0
     - 3
     - 13.0%
     - 1 (105.7)
     - 0

The worst paths run between these points.

.. list-table::
   :header-rows: 1

   * - Level
     - Class
     - Start
     - End
   * - tile
     - into the tiles
     - ``rst_n``
     - ``reset_n$_DFF_P_/D``
   * - tile
     - out of the tiles
     - ``result_data[30]$_DFF_P_/QN``
     - ``result_data[30]``
   * - tile
     - tile internal
     - ``g_unit[2].g_present.u_hamming.u_popcount.partial_sum[0]$_DFF_P_/QN``
     - ``g_unit[2].g_present.u_hamming.second_distance[5]$_SDFFE_PP1P_/D``
   * - top, flat
     - suppression and merger
     - ``u_feature_path.u_nms.g_stripe[7].centre_mid[2]$_DFF_P_/QN``
     - ``u_feature_path.u_nms.g_stripe[7].result_feature$_SDFF_PP0_/D``
   * - top, flat
     - top internal
     - ``u_match_seq.query_valid$_SDFF_PP0_/QN``
     - ``u_ref_bcast.ref_data[112]$_DFF_P_/D``
   * - top, flat
     - SRAM address and read
     - ``u_control.mode_matching$_SDFFE_PP0P_/QN``
     - ``g_stripe[1].u_line_buffer.u_sram.u_macro/addr_in[1]``
   * - top, flat
     - ports
     - ``m_axis_tready``
     - ``u_output.skid_count[1]$_SDFF_PP0_/D``
   * - top
     - into the tiles
     - ``u_ref_bcast.ref_data[116]$_DFF_P_/QN``
     - ``u_tile5/ref_data[116]``
   * - top
     - out of the tiles
     - ``u_tile5/result_data[33]``
     - ``u_match_seq.result[233]$_DFF_P_/D``
   * - flat
     - tile internal
     - ``u_tile7/g_unit[2]...partial_sum[0]$_DFF_P_/QN``
     - ``u_tile7/g_unit[2]...second_distance[5]$_SDFFE_PP1P_/D``
   * - flat
     - into the tiles
     - ``u_ref_bcast.ref_data[116]$_DFF_P_/QN``
     - ``u_tile5/reference_bits[116]$_DFF_P_/D``
   * - flat
     - out of the tiles
     - ``u_tile5/result_data[38]$_DFF_P_/QN``
     - ``u_match_seq.result[238]$_DFF_P_/D``

The only failing endpoint of the top is in the suppression unit. Its path
carries three hold-repair cells with 167 ps between them (two at the launching
register's output, one at the capturing register's input). Its launching
register is clocked through the stripe's clock gate (26.5 ps), and its clock
pin is reached 40.7 ps after the capturing register's, of which 22.8 ps comes
back as reconvergence pessimism. The logic between them is 16 cells, among
them a chain of six ``MAJx2`` cells, with almost no wire delay::

     80.35  518.78 v u_feature_path.u_nms.g_stripe[7].centre_mid[2]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     82.38  601.16 v hold228639/Y (HB4xp67_ASAP7_75t_L)
     39.09  640.26 v hold228640/Y (HB1xp67_ASAP7_75t_L)
   ...
     46.28 1215.31 ^ hold229624/Y (HB3xp67_ASAP7_75t_L)
      0.06 1215.36 ^ u_feature_path.u_nms.g_stripe[7].result_feature$_SDFF_PP0_/D (SDFHx4_ASAP7_75t_L)
          1215.36   data arrival time
   ...
          -16.64   slack (VIOLATED)

The next limits are the top's own paths. The worst top internal path is 31
cells deep and already has 30 SLVT cells, so a change of threshold voltage
gains little there. The tile's worst paths are the port budgets: the tile's
``rst_n`` and ``result_data`` paths use the 650 ps budget that both grades
share, and at 0.833 ns 322 of the tile's 468 input endpoints and all 89 output
endpoints sit below +60 ps. Flat timing shows the real paths through those
pins with more than 200 ps to spare, so the tile's budgets, not its logic, are
what the grade squeezes.

SRAM address and enable paths
-----------------------------

The address and enable pins of the 24 SRAMs (``addr_in``, ``raddr_in``,
``waddr_in``, ``ce_in``, ``we_in``, ``wen_in``, ``ren_in``) have 288 timed
endpoints. At 0.833 ns the worst is +34.87 ps (+89.87 ps at 0.888 ns), and 3
are below +60 ps. The worst path is 20 cells long, 14.4% of its delay is wire,
and it carries one hold cell (61.0 ps) and 15 SLVT cells. The registers that
launch the worst paths are these, placed as in the top's DEF.

.. list-table::
   :header-rows: 1

   * - Launching register
     - x, y (um)
     - Worst at 0.833 (ps)
   * - ``u_control.mode_matching$_SDFFE_PP0P_``
     - 206.23, 109.62
     - +34.87
   * - ``u_feature_path.u_merger.queue[2]$_SDFFE_PP0P_``
     - 349.76, 129.06
     - +98.23
   * - ``u_feature_path.u_nms.decide_col[0]$_DFF_P_``
     - 343.12, 129.87
     - +164.87
   * - ``u_feature_path.listed_entry[0]$_DFFE_PP_``
     - 351.32, 86.40
     - +280.39
   * - ``u_feature_path.u_nms.decide_col[4]$_DFF_P_``
     - 321.57, 90.18
     - +325.00
   * - ``u_feature_path.u_nms.decide_macro$_SDFF_PP0_``
     - 322.97, 112.86
     - +350.14
   * - ``u_match_seq.ref_write[1]$_SDFF_PP0_``
     - 127.28, 93.42
     - +439.22
   * - ``u_match_seq.ref_write[5]$_SDFF_PP0_``
     - 252.40, 99.09
     - +453.31

The worst one ends at ``g_stripe[1].u_line_buffer.u_sram.u_macro``, placed at
(49.94, 2.16) um, 156 um left of and 107 um below
``u_control.mode_matching``.

The plan of the grade expected this path to keep only a few picoseconds at
0.888 ns and to miss by about 50 ps at 0.833 ns. That was the margin of the
global routes, where release 1.1's layout notes record a miss of 15 ps with a
50 ps clock lead. On the routed and extracted layout the path keeps +89.87 ps
at 0.888 ns, so it keeps +34.87 ps at 0.833 ns and does not fail. It is still
the SRAM class's worst path, and its register drives the write data and
address selects of all eight stripes from the middle of the die.

Not run
-------

Only SS setup in the functional mode was timed. Hold, the TT and FF corners
and the shift mode were not. The top alone used release 1.1's tile model,
which was written at 0.888 ns; its arcs depend on the tile's netlist and
parasitics, not on the period, but a model written at 0.833 ns was not made to
confirm it. The ports class reads +42.35 ps with the top alone and
+47.21 ps flat on the same path; the mean clock arrival that the port
budgets refer to includes the tiles' registers in flat timing, which is the
likely cause, but it was not traced. ``make path-classes`` was checked only with
``make -n`` here, since the build folder then held the sign-off runs of
another layout.
