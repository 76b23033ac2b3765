Floorplan and scan targets
==========================

The sign-off command does not measure the floorplan and scan targets of the
specification (sections Floorplan and Clock gating and scan), so
``scripts/check_floorplan.py`` holds each placed and routed layout to them. It
reads a level's DEF with the kit's LEFs, the SRAM LEFs and the tile's
abstract, the netlist written beside the DEF and the scan stitching report of
the level's global placement. Every item prints PASS or FAIL with its figure,
and the script exits non-zero on any FAIL or on any input that it cannot read.

You run the check on both levels with ``make check-targets``, which reads the
tile's global placement and routed hand-off and the top's detailed placement
and routed hand-off. It builds nothing, so a missing DEF fails its check.
``TARGET_TOP_ROUTED`` (and the other ``TARGET_*_PLACED`` and ``*_ROUTED``
variables) point it at another stage. The logs go to ``build/checks/targets``.
CI runs the same script on the tile's global placement through
``make check-floorplan`` after the flow, in about 3 s.

Runs read
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Placed
     - Routed
   * - ``vfe_tile``
     - ``build/vfe_tile/4_global.def`` and ``.v``, the tile's global placement
     - ``build/vfe_tile/final/vfe_tile.def`` and ``.v``, the routed tile that
       the top reads as its abstract
   * - ``vfe_top``
     - ``build/vfe_top/5_place.def`` and ``.v``, the top's detailed placement
       of ``vfe_top_place_first``
     - ``build/vfe_top/8_route.def`` and ``.v``, the top's first detailed
       route, whose extraction stopped on 2,272 layout faults (no
       ``final/vfe_top.def`` yet)

Both top layouts are read with the tile's abstract from the routed tile
above, 69.174 x 69.93 um.

Tile
----

.. list-table::
   :header-rows: 1

   * - Target
     - Placed
     - Routed
     - Limit
     - Pass
   * - SLVT share, netlist and placed cells
     - 0.1% of 16,924
     - 0.4% of 20,350
     - 25%
     - yes
   * - Starting utilisation
     - synthesized cells fill 57.7% of the 68.09 x 68.31 um core
     - same
     - 58 +/- 1%
     - yes
   * - Aspect of the die
     - 69.17 x 69.93 um, 1.011:1
     - same
     - at most 1.05:1
     - yes
   * - Pin sides and layers
     - 560 signal pins on the south edge, all on M3 and M5
     - same
     - one edge (south), M3 and M5
     - yes
   * - Supply pins
     - 26 on M6
     - same
     - M6 straps
     - yes
   * - Routing layers, flow settings
     - 6 bounds in ``flow/vfe_tile``, up to M6
     - same
     - M6
     - yes
   * - Routing layers, wires
     - none routed, supply on M1 to M6
     - signal and supply wires on M1 to M6
     - M1 to M6
     - yes
   * - Scan chains
     - 3 chains of 1,685 to 1,686 flops, all 5,056 scan flops, 5,059 links
       intact, each chain on ``clk``
     - same
     - 3 chains, at most 2,500 flops, one clock each
     - yes

Top
---

.. list-table::
   :header-rows: 1

   * - Target
     - Placed
     - Routed
     - Limit
     - Pass
   * - SLVT share, netlist and placed cells
     - 12.6% of 38,844
     - 19.7% of 74,878
     - 25%
     - yes
   * - Aspect of the die
     - 401.38 x 308.88 um, 1.299:1
     - same
     - 1.3 +/- 0.05
     - yes
   * - Tile array
     - 8 tiles in 4 columns, south row MX, north row R0, 6.05 um from the
       core's west edge and 5.94 um from its north edge, 11.65 um west of the
       keep-out, all 4,480 tile pins on the edges that face the channel
       between the rows
     - same
     - within 12 um of the north-west core corner
     - yes
   * - Channels between tiles
     - 11.61 um between columns, 11.88 um between rows
     - same
     - 12 um
     - yes
   * - Keep-out, north-east 70 x 70 um
     - no cell, wire, special shape, pin or bump
     - same
     - empty
     - yes
   * - Pin sides
     - 68 on the west edge (``s_axis_*``), 209 on the south edge, all on M1
       to M7
     - same
     - pixel stream west, everything else south
     - yes
   * - Supply pins
     - 46 bump pads on M9
     - same
     - M9
     - yes
   * - SRAM orientation and grid
     - 12 R0 and 12 MY, all inside the die and on the 1 nm grid
     - same
     - R0 or MY
     - yes
   * - Line buffers
     - 8 in 4 mirrored pairs (MY west, R0 east) under the tile columns in
       the south strip
     - same
     - as planned
     - yes
   * - Score lines and queues
     - all 16 east of the tile array (319.73 um) and south of the keep-out
       (238.88 um)
     - same
     - as planned
     - yes
   * - Routing layers, flow settings
     - 4 bounds in ``flow/vfe_top``, up to M7
     - same
     - M7
     - yes
   * - Routing layers, wires
     - none routed, supply on M1 to M9
     - signal wires on M1 to M7, supply on M1 to M9
     - signals to M7, M8 and M9 supply only
     - yes
   * - Scan chains of the top
     - 6 chains of 86 to 1,897 flops, all 9,569 scan flops, 9,575 links
       intact, 5 chains on ``clk`` and 1 on ``reg_clk``
     - same
     - at most 2,500 flops, one clock each
     - yes
   * - Tile chains
     - ``scan_in`` and ``scan_out`` 0 to 23 reach ``u_tile(s)`` chains
       ``3s`` to ``3s + 2`` and nothing else
     - same
     - 24 tile chains on ports 0 to 23
     - yes

The routed top ends at 19.7% SLVT (14,730 of 74,878 cells), 5.3 points under
the limit. The share was 12.6% after placement and 6.5% after the clock tree
(3,103 of 47,502). The repair on global routes then added 27,376 cells, and
the SLVT count rose by 11,627.

::

   PASS  channels           between columns 11.61 to 11.61 um, between rows 11.88 to 11.88 um (limit: 12 um)
   PASS  keep-out           70 x 70 um from (331.38, 238.88) um: 0 cells, 0 routed nets, 0 special shapes, 0 pins and bumps (limit: nothing inside)
   PASS  routing-layers     signal wires on M1 M2 M3 M4 M5 M6 M7, supply on M1 M2 M3 M4 M5 M6 M7 M8 M9; 0 signal nets above M7, 0 supply shapes above M9 (limit: signals to M7, supply to M9)
   PASS  tile-chains        24 tile chains on scan_in and scan_out 0 to 23, 0 wrong; 3 per tile of 1685 to 1686 flops in build/vfe_tile/reports/scan_chains.txt (limit: 2500 flops)

Faults
------

``make check-targets-faults`` writes a copy of a layout under
``build/checks/targets/faults`` with one item broken, runs the check on it and
passes only when the check exits non-zero with that item failed. The tile's
faults break the routed tile and the top's the placed top. All 27 failed their
item.

.. list-table::
   :header-rows: 1

   * - Fault
     - Level
     - Failed item and figure
   * - 30% of the cells swapped to SLVT
     - both
     - ``slvt-placed``, 30.3% (tile) and 39.1% (top)
   * - Every cell of the netlist swapped to SLVT
     - tile
     - 100.0% SLVT in the cell count of the netlist
   * - North tenth of the rows removed
     - tile
     - ``utilisation``, 64.1%
   * - Die a fifth wider
     - both
     - ``aspect``, 1.187:1 and 1.559:1
   * - ``u_tile2`` turned to R0
     - top
     - ``tile-array``
   * - ``u_tile3`` moved 6 um east
     - top
     - ``channels``, 17.61 um between columns
   * - A cell moved into the keep-out
     - top
     - ``keep-out``, 1 cell
   * - ``clk`` moved to the north edge, ``s_axis_tdata[0]`` to the south edge
     - both
     - ``pin-sides``
   * - A pin moved to M4 (tile) or M8 (top)
     - both
     - ``pin-layers``
   * - A line-buffer SRAM turned to R90
     - top
     - ``macro-orientation``
   * - A queue SRAM moved half out of the die
     - top
     - ``macro-grid``
   * - A line-buffer SRAM moved 20 um north
     - top
     - ``line-buffers``
   * - A queue SRAM moved 80 um west
     - top
     - ``east-column``
   * - A signal wire on M7 (tile) or M8 (top)
     - both
     - ``routing-layers``
   * - A flop's scan input taken from another flop
     - both
     - ``chain-links``
   * - A chain flop clocked from ``rst_n``
     - both
     - ``chain-clocks``
   * - A scan flop added off every chain
     - both
     - ``chain-cover``
   * - ``u_tile0/scan_in[1]`` moved to ``scan_in[0]``
     - top
     - ``tile-chains``
   * - A missing DEF and a missing stitching report
     - tile
     - ``read`` and ``scan``, cannot run

Limits of the check
-------------------

- The SRAM grid item cannot fail on these layouts, because the DEF unit and
  the manufacturing grid are both 1 nm. Its fault moves a macro out of the die
  instead.
- The routing settings are read from the layout scripts
  (``set_routing_layers`` and ``detailed_route -top_routing_layer``). The
  top's route script sets no layers for its global route, which rests on the
  floorplan's setting, so only the routed wires show that it held.
- The keep-out check takes the points of each routed wire, which is enough for
  a corner keep-out, since no segment can cross it without ending inside. A
  router patch counts as a 1 um square around its point.
- The chain items read the stitching report of global placement and trace each
  link through the later buffers. Chain length is not faulted, as the report
  and not the layout holds it.
- ``make check-floorplan`` now reads ``4_global.def`` by default, which is the
  stage that its make target builds, and no longer the latest stage in the
  folder.
