Top floorplan, grid and first placement
=======================================

The top was taken from synthesis to detailed placement at full size and at the
888 ps clock, with the routed tile's abstract and slow model
(``vfe_tile`` 69.174 x 69.93 um), the synthesized top netlist of 29,209 cells
with the tiles as hard blocks, and the kit's typical-only SRAM models. Timing is
at SS with 5% OCV and 27 ps setup uncertainty on estimated wires and ideal
clocks, so every figure here is an estimate.

Floorplan
---------

The die width is the tile array (four columns at an 80.784 um pitch, which
leaves 11.61 um channels), half a channel west of it, a channel east of the
north row and the 70 um keep-out. The height follows from 1.3:1.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Die
     - 401.382 x 308.880 um (1.30:1), core 2.16 um inside
   * - Tile columns (x)
     - 8.208, 88.992, 169.776, 250.560 um
   * - Tile rows (y)
     - south 149.040 um (MX), north 230.850 um (R0), 11.88 um apart
   * - Line-buffer pairs
     - MY and R0 pairs at y 2.16 um, 14.28 um channels under each column
   * - Band between strip and south row
     - 86.16 to 149.04 um (62.88 um)
   * - East column
     - 325.54 to 399.22 um, stacks from 49.68 (score lines) and 84.24
       (queues) up to 218.97 um, 11.72 and 11.80 um channels
   * - Keep-out
     - x 331.38 to 401.38 um, y 238.88 to 308.88 um, 11.65 um east of the
       north row
   * - Utilisation
     - 63% (cells, taps, tiles and macros over the core); the top's own cells
       fill 18% of the free area

Grid and bumps
--------------

Bumps sit on a 50 um pitch centred on the die, 8 x 6 sites from
(25.691, 29.440) um; four sites touch the keep-out, which leaves 23 VDD and
23 VSS pads of 16 um on M9. M9 carries 7 pairs of 5 um straps between the pad
columns and a 3 um edge strap at each side; M8 carries 2 um straps at a 6 um
pitch; M7 carries 0.544 um straps at 10.8 um, and 1.2 um straps at 5.4 um over
each SRAM, whose M5 and M6 grid runs at 2.7 um. ``check_power_grid`` found all
shapes of VDD and VSS connected, and the bump check passed. The same check,
given a copy of the DEF with one VDD strap moved onto the last pad column, failed
as it should:

::

   check_bumps: FAIL VDD pad (311.643 16.850)-(327.643 32.850) reaches no strap of its net by an M9 stub
   check_bumps: FAIL VDD M9 wire (367.143 2.160)-(372.143 298.000) runs through the VSS pad (361.643 16.850)-(377.643 32.850)
   check_bumps: FAIL VDD M9 wire (367.143 2.160)-(372.143 298.000) in the keep-out
   check_bumps: FAIL, 5 faults

The drop estimate puts the budget (tiles 6 mW each, macros 5 and 1.5 mW, the
top's cells 12 mW by area, 124 mW in all) at 1.25 times on the placed grid at
0.7 V, fed over each pad's square. With the first SRAM grid (M5 and M6 at
5.4 um, no M7 of its own) VSS dropped 1.96%, most under the queues at the east
edge, which draw 5 W/mm2. Denser SRAM straps and M7 over each macro brought it
under the top's 1.9%:

.. list-table::
   :header-rows: 1

   * - SRAM grid
     - VDD drop
     - VSS drop
   * - M5, M6 at 5.4 um
     - 1.60%
     - 1.96%
   * - M7 at 10.8 um, 1.2 um wide, everywhere
     - 1.40%
     - 1.63%
   * - M5, M6 at 2.7 um, M7 at 5.4 um over SRAMs (kept)
     - 1.36%
     - 1.54%
   * - the same with the routed tile's views
     - 1.25%
     - 1.47%

Placement
---------

The first placement buffered the long tile buses while it spread the cells and
added 24,700 buffers, and setup repair added another 2,400: 52,700 placed
cells, over the top's ceiling of 34,000. Both prices were at fault. The
platform's single wire value prices the top's M4 to M7 wires at 1.6 times their
resistance, and repair prices buffer area against the whole design, nine
tenths of which are tiles and macros. Estimates now take M4 and M5, the placer
leaves the netlist alone and setup repair skips its rebuffering pass.

A global route of that placement then overflowed in the channel between the
tile rows (310% of capacity at the east end), where the descriptor sequencer's
865 cells had gathered beside the reference trunk. Cells may now fill a quarter
of the channels between tiles while they are spread. Port registers are held
in fences along their pins, which moved the result-stream registers from 140 um
above their pins to the south edge.

.. list-table::
   :header-rows: 1

   * - Run
     - Added buffers
     - Placed cells
     - WNS (ps)
     - Worst overflow
   * - first placement
     - 24,734
     - 52,747
     - +61
     - 
   * - no placer buffering, repair without rebuffering, port fences
     - 8,421
     - 38,904
     - +91
     - 310%
   * - channels a quarter full
     - 6,862
     - 37,326
     - +114
     - 159%
   * - M4 and M5 wire value, final grid
     - 9,044
     - 39,592
     - +91
     - 151%
   * - routed tile views, current netlist
     - 4,932
     - 34,934
     - +89
     - 149%

The rows before the last used an abstract written from the tile's placement
(same outline) and the previous top netlist.

::

   worst slack max 89.46
   tns max 0.00
   worst slack min -7.19
   tns min -192.26
   Design area 76411 um^2 63% utilization.

The worst setup paths have 89 to 140 ps in hand. The column register
``u_input.col[0]`` reaches ``u_desc_seq.state`` through 19 gates, a comparison
of the column with the listed feature; ``u_feature_path.u_nms.a_col[0]`` drives
about 100 loads and a five-cell comparison chain into each stripe's edge
registers. SLVT cells are 13% of the top's cells. On four threads the floorplan, grid and
scan swap took under 10 s, global placement 94 s, and repair, detailed
placement and the congestion route 41 s, 25 s of it the route.

Open
----

- The committed constraints give ``rst_n`` and ``reg_rst_n`` no input delay, so
  the three synchronizer first stages are unconstrained and the flow check
  fails. These runs added a zero input delay on each in a build-only hook.
- 34,934 placed cells are already over the ceiling of 34,000, before the
  clock tree and hold repair. Synthesis gives 29,209 against the planned
  17,000.
- Global routing still finds 456 gcell edges short of tracks, worst (149%) at
  the mouths of the column channels into the channel between the rows.
- Hold is not repaired yet, and the SRAM clock pins are not yet moved onto the
  register tree.
- The drop is this flow's estimate at the budget; sign-off's own figures and
  the power run are still to come.
