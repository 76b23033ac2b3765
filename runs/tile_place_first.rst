First tile placements
=====================

The tile went from its synthesized netlist through floorplan, power grid, pins,
scan swap, global placement with scan stitching, repair and detailed placement
(``make place-tile``). The core is sized from the synthesized cell area at 58%
(68.09 x 68.31 um for four units), with all 560 signal pins on the south edge
on M3 and M5, and M6 supply straps as the tile's power pins.

.. image:: vfe_tile_place.png

Run 1: unconnected supplies after the scan swap
-----------------------------------------------

The flow's own check stopped the first global placement:

::

   check: 9272 supply pins without their supply net

That is two pins for each of the 4,634 swapped flip-flops and the two chain-end
inverters. The swap replaces each flip-flop by a new instance, which the global
connection of the grid stage had never seen. The swap and the stitching now end
with ``global_connect``, and the check passes.

Run 2: the shift enable's tree
------------------------------

The flow frees ``scan_en`` from its case analysis so that the scan paths get
hold repair. Its 5,056-pin tree then had to meet a 650 ps input delay in the
functional mode, and set the worst path:

::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_unit[2].g_present.u_hamming.query[12]$_DFF_P_
   ...   664.15 v rebuffer266/A (INVx5_ASAP7_75t_SL)
   ...   806.67 v g_unit[2]...query[12]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
         1.67   slack (MET)

Repair had built it from SLVT buffers, and 12.2% of the tile's cells were
SLVT. No functional capture depends on that path: the enable is static in the
functional mode, and sign-off times it in the shift mode at 10 ns. The flow now
leaves its setup out, and repair buffers it for slew alone.

Run 3 and 4: the Hamming units under their straps
-------------------------------------------------

With the enable's setup left out, the worst path was a tile output with 103.7 ps
to spare. The grid gives the east 37% of the core twice the M5 straps, as wide
as the Hamming units' share of the cell area, but only 80% of their cells lay
there. Run 4 holds them in an inclusive region over that part, so all of them
lie under the dense straps. The result register of the selected unit then sits
further from the tile's logic, and the worst output path lost 50 ps:

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - SLVT (% of cells)
     - Hamming cells under dense straps
     - Worst path
   * - 2
     - +1.7
     - 0
     - 
     - 12.2
     - 
     - ``scan_en`` to SE
   * - 3
     - +103.7
     - 0
     - -10.5
     - 0.04
     - 80%
     - ``result_data[6]`` to its port
   * - 4
     - +53.5
     - 0
     - -9.2
     - 0.05
     - 100%
     - ``result_data[31]`` to its port

The worst register-to-register path of run 4 has 116 ps to spare: the popcount's
final add and the compare with the second-best distance in unit 1
(``u_popcount.partial_sum[0]`` to ``second_distance[6]``). No path needs an
RTL change at placement.

The scan chains hold 1,685, 1,685 and 1,686 flip-flops, each on ``clk``; two
end in an inverter, since every SDFH stores the complement of SI. The floorplan
check passes on the placed tile and fails on the unplaced scan stage
(16,535 unplaced instances, 5,053 open chain links), and the netlist after
global placement is equivalent to the RTL with ``scan_en`` held at 0.

Not run yet: clock tree, routing, and timing with the tree's real skew, so the
hold figures are before repair.
