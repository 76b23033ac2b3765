Second top layout
=================

The top was built again from synthesis (``make final-top``) after three
changes that the first sign-off asked for: the reset bypass from cells, each
SRAM clocked through a clock gate of its own, and a grid drawn in fingers that
the rule deck's widths allow (commits ``80eb54e`` to ``29e0b74``). Synthesis
gave 29,915 cells. The layout reached GDS in 7 minutes 35 s on six threads.

Route faults
------------

The finger grid first kept the SRAM grid's M7 at a quarter of the core pitch
(2.7 um), as thin straps in place of the old 1.2 um ones. The detailed route
then left 162 faults, all within 30 um of the foot of the channel between line
buffers 4 and 5. The global route had already named the place:

::

   [INFO GRT-9011] Tightest area (193.8, 28.5) (196.1, 30.8) um: 143% of what detailed routing can fill; 12.5% of the die is above 100%.

Over a macro only M6 runs across it and only M7 along it. The reference
select gathers there from every stripe, beside the pin edges of two macros and
the ports of the middle of the die, so its wires cross the macros on M6 to
reach it. The channel's foot held 1,327 cells, 371 of them hold buffers on
scan inputs and 251 select terms. With M7 back at half the core pitch the
route still left 37 shorts, all on M6 over the edge of line buffer 4, and
extraction refused the layout (``RCX-0577``).

Two changes cleared it. The SRAM grid's M6 went to half the core pitch as
well, which frees an eighth of the M6 tracks over every macro, and the
lowest 30 um of each line-buffer channel is held to 50% while the top is
spread, so that the select's cells move up the channel. The route stage also
routes again the nets of any short, not only those on M7 over a tile.

.. list-table::
   :header-rows: 1

   * - SRAM grid, channel foot
     - Tightest gcell
     - Detailed route
     - SS setup after route (ps)
   * - M6 and M7 at 2.7 um, free
     - 143% at (193.8, 28.5)
     - 162 faults, 1,209 s
     - not extracted
   * - M6 at 2.7 um, M7 at 5.4 um, free
     - 137% at (193.8, 20.5)
     - 37 faults, 361 s
     - not extracted
   * - M6 and M7 at 5.4 um, 50% over 30 um
     - 120% at (131.1, 73.0)
     - 0, 154 s
     - +115.8

Repair stage
------------

The repair stage buffered 83 ports and split one slow wire. It first stopped
on two wires whose load it could not buffer: the input of a column buffer,
which is kept as placed, and the output of an SRAM clock gate, a driver pin.
The split now frees the column buffer while it is made, and takes load pins
alone. The SRAM gates get ``ICGx4``, since the smallest gate missed the slew
limit at a macro clock pin. After the repair the flow's extraction gives
+115.1 ps setup at SS and +6.0 ps hold at FF.

SRAM clocks
-----------

Each gate now hangs on the buffer beside its macro. The arrivals at the macro
clock pins lie 62 ps ahead to 39 ps behind the registers' mean of 9,515
registers, and the 138 port registers of ``clk`` 15.7 ps ahead to 6.4 ps behind it (``6_clock_macros.rpt``, flow estimate after the tree).
The first try with the smallest gate had queue clocks up to 97 ps late.

Checks on this layout
---------------------

::

   check_bumps: 8 x 6 bump sites at 50 um from (25.691, 29.440), 46 pads (VDD 23, VSS 23)
   check_bumps: 78 M9 straps (VDD 39, VSS 39)
   check_bumps: PASS
   PASS  slvt-placed        8.9% SLVT of 47050 placed cells (limit: 25%)
   PASS  keep-out           70 x 70 um from (331.38, 238.88) um: 0 cells, 0 routed nets, 0 special shapes, 0 pins and bumps (limit: nothing inside)
   PASS  routing-layers     signal wires on M1 M2 M3 M4 M5 M6 M7, supply on M1 M2 M3 M4 M5 M6 M7 M8 M9; 0 signal nets above M7, 0 supply shapes above M9 (limit: signals to M7, supply to M9)
   check_floorplan: PASS, 0 items failed
   scan: vfe_top: 30 chains, 2153 shift clocks at 100 MHz, seed 7
   scan: vfe_top: pass
   four-state: 5 of 5 runs as expected

The bump check failed with 41 faults (``pad reaches no strap of its net``) on
the first finger grid, in which the grid generator had dropped the fingers
given as stripes of one net. The fingers are now drawn as shapes before the
grid. The hold buffers number 9,281, most of them on scan inputs.
