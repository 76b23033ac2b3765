First tile route
================

The placed tile of ``tile_place_first`` went through a new clock tree, global
and detailed routing, fill and the repair stage on extracted wires
(``make tile``). The flow now loads the SS and FF libraries from the clock tree
on, so that hold is repaired at both corners, and every port has a buffer of its
own. The whole flow from RTL to the views takes 1 min 27 s on 6 threads.

.. image:: vfe_tile_route.png

Port buffers
------------

Sign-off asks for a buffer or pad between every switching port and the logic
behind it. The repair left all 468 inputs bare, because the constraints give
their driver and delay:

::

   [INFO RSZ-9991] 468 ports get no buffer here: the constraints give their delay and driver, ...

The placement stage now puts a ``BUFx2_ASAP7_75t_L`` on every port (469 inputs
and 89 outputs), and the layout settings keep them. The worst slack after
placement fell from +53.5 ps to +40.8 ps, and the input buffers take about
10 ps off every port register's hold repair.

Clock tree
----------

Without a bound the tree builder spends skew on data paths. Three trees were
built on the same placement and compared before hold repair:

.. list-table::
   :header-rows: 1

   * - Skew bound (ps)
     - Latency at SS (ps)
     - Skew (ps)
     - Slew at a register (ps)
     - Hold under 6 ps at FF (D / SI pins)
   * - none
     - 149.9 to 178.5
     - 28.5
     - 73.7
     - 484 / 745
   * - 30
     - 167.5 to 190.6
     - 23.0
     - 86.5
     - 465 / 675
   * - 20
     - 192.4 to 215.6
     - 23.2
     - 45.0
     - 469 / 943

Sign-off later read 30.6 ps of clock slew at TT on the 20 ps tree, 0.68 times
its slew at SS. By that ratio the 30 ps tree would reach about 59 ps at TT,
against a limit of 60, so the flow keeps the 20 ps bound. Its deeper tree costs
about 270 more scan paths to repair at FF.

::

   [INFO CTS-0901]  Latency 192.4 - 215.6 ps, skew 23.2 ps, largest slew at a register 45.0 ps, wire 8860 um

Hold at FF
----------

Hold at FF is far harder than at SS. After the tree, 1,874 endpoints missed a
10 ps margin at FF and 498 at SS. Nearly all are the SI pins of the scan chains
(QN straight to the next SI) and the port registers, whose minimum input delay
of 0 counts from the mean arrival while they are clocked up to 13 ps after it.
Repair from the same tree gave:

.. list-table::
   :header-rows: 1

   * - Margin (ps)
     - Delay cells allowed
     - Hold buffers
     - Cell area (um2)
     - Setup WNS after (ps)
   * - 10
     - no
     - 2,555
     - 3,466
     - not read
   * - 6
     - no
     - 2,326
     - 3,451
     - +40.6
   * - 6
     - yes
     - 1,765
     - 3,383
     - +31.4

The flow keeps plain buffers and a 6 ps margin, the most by which flat timing
across a top has been seen to read hold inside a block worse than the block
alone. The platform's delay cells save
2% of the area but cost 9 ps of setup.

Routing
-------

Global routing on M2 to M6 ended without overflow. Its tightest spot lies along
the pin edge:

::

   [INFO GRT-9038] Overflow of the first routes: 300 tracks on 190 gcell edges, 190 edges short of tracks.
   [INFO GRT-9038] Overflow: 8 tracks on 8 gcell edges, 8 edges short of tracks.
   [INFO GRT-9011] Tightest area (42.2, 2.3) (44.5, 4.6) um: 116% of what detailed routing can fill; 1.9% of the die is above 100%.

Detailed routing went from 1,618 violations in its first pass to none in its
sixth, with 114,331 um of wire and 185,714 vias. Fill cells of both flavours
close every row, since the fill step refuses an SLVT gap without an SLVT
filler.

The first report after extraction read a hold slack of -11 ps at both corners.
The extractor hands its result to the timer only through a SPEF file, so that
report had timed the tile without wires. The stage now writes the SPEF and
reads it back.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS (ps)
     - Setup FF (ps)
     - Hold FF (ps)
   * - Clock tree (placement wires)
     - +41.0
     - +19.2
     - +124.5
     - +6.0
   * - Global route
     - +33.6
     - +24.3
     - +115.9
     - +7.2
   * - Detailed route (extracted)
     - +38.8
     - +21.6
     - +122.0
     - +6.8

The repair stage on extracted wires found nothing to repair and passed the
route on unchanged. A trial of that stage with an 8 ps hold target added
199 buffers, routed 815 nets again and left no violation, with FF hold at
+8.4 ps.

Not checked here: the tile in the top's flat timing, and the models against the
routed tile at the top.
