Agena-VFE integration notes
===========================

Agena-VFE is delivered as the hard block ``vfe_top``, an ASAP7 block of
401.382 x 308.88 um that runs its core at 1.125 GHz, or at 1.2 GHz in its faster
speed grade. It contains eight
instances of the hardened tile ``vfe_tile`` and 24 SRAM macros. These notes
are written for you, the engineer who places the block in the chip: what the
chip must provide to the block, and what you receive from it. The ports and
registers are specified in Agena-VFE interface, and the floorplan, the port
budgets and the power grid in Agena-VFE specification.

These notes describe release 1.3 (commit ``03f0fe2``), which comes in two
speed grades: the 1,125 MHz block of releases 1.0 to 1.2, and a 1,200 MHz
block that drops into the same place. All four levels give SIGNOFF PASS under
``signoff run --release`` after ``make signoff`` of each grade in one clone
(``release_1.3``). Releases 1.2 (commit ``bb04171``) and 1.1 (commit
``c9611ff``) stay buildable from their commits. Figures below that name a
run record come from ``runs/``, and a figure without a grade is that of the
1,125 MHz grade.

Speed grades
------------

Both grades are built from the same RTL, testbench and outline, and their
tops have the same pins. To use the faster grade you swap the views of the
top and nothing else: the GDS, the Liberty models, the netlist, the SPEF and
the SDCs come from ``build/grade_1200/handoff/vfe_top`` in place of
``build/handoff/vfe_top``, and the chip's core clock runs at 0.833 ns. The
abstract has the same outline and the same pin names, shapes and layers as
release 1.1's (``make check-dropin`` compares them and fails on any moved
pin), so the chip's floorplan, bumps and pin routing stay. The port budgets
are the same in absolute time, so the chip's interface timing stays too.

.. list-table::
   :header-rows: 1

   * - Item
     - 1,125 MHz
     - 1,200 MHz
   * - Core clock ``clk``
     - 0.888 ns
     - 0.833 ns
   * - Hand-off folder of the top
     - ``build/handoff/vfe_top``
     - ``build/grade_1200/handoff/vfe_top``
   * - Build
     - ``make signoff``, ``make handoff``
     - ``make GRADE=1200 signoff``, ``make GRADE=1200 handoff``
   * - Port budgets (pixel stream, result stream, register port)
     - 400 ps, 445 ps, 2.0 ns
     - the same
   * - Insertion delay of ``clk`` at SS, TT, FF (ps)
     - 439.8, 331.2, 270.2
     - 417.9, 312.7, 253.6
   * - Power on ``match_peak`` at TT
     - top 147.95 mW with its tiles and SRAMs; tile 6.94 mW
     - top 154.25 mW with its tiles and SRAMs; tile 6.85 mW
   * - Static drop at 1.25 times peak, VDD and VSS
     - VDD 0.235% + 1.507% = 1.742%, VSS 0.250% + 1.312% = 1.562%
     - VDD 0.326% + 1.405% = 1.731%, VSS 0.306% + 1.498% = 1.804%
   * - Worst setup at SS and hold at FF, flat across both levels
     - +75.7 ps, +4.1 ps
     - +30.8 ps, +5.6 ps

Outline and pins
----------------

The block is a rectangle of 401.382 x 308.88 um (123,979 um²). Its
north-east 70 x 70 um is a keep-out for the chip's process and thermal monitor
and its analog-supply bumps: the block puts no cell, wire, strap or bump
there. Signals use M1 to M7. M8 and M9 carry the block's power grid only, so
no chip signal can cross the block on those layers, and M7 is used over the
whole block.

.. list-table:: Signal pins
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span along the edge (um)
   * - West
     - ``s_axis_tdata[63:0]``, ``s_axis_tvalid``, ``s_axis_tuser``,
       ``s_axis_tlast``, ``s_axis_tready``
     - M4 and M6, alternating
     - y = 88.6 to 146.6
   * - South
     - ``scan_in[29:0]``, ``scan_out[29:0]``
     - M3 (in), M5 (out)
     - x = 36.9 to 365.8, spread along the edge
   * - South
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - M3 and M5
     - x = 202.7 to 204.7
   * - South
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_write``,
       ``reg_addr[7:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``reg_irq``
     - M3 and M5
     - x = 327.8 to 364.8
   * - South
     - ``m_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_tdata[63:0]``
     - M3 and M5
     - x = 366.2 to 398.0

The supply pins ``VDD`` and ``VSS`` are the 46 bump landing pads on M9
described under Power. The LEF abstract gives every pin's shape.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Notes
   * - ``clk``
     - 1.125 GHz, constrained at 0.888 ns
     - Chip core clock
     - Times the pixel and result streams. 100 MHz in scan shift
   * - ``reg_clk``
     - 200 MHz, constrained at 5 ns
     - Host's register clock
     - Asynchronous to ``clk``. 100 MHz in scan shift

The two clocks need no phase relation. The block makes no divided or
generated clocks, and each clock must run while its reset is asserted.
``clk`` must never be slower than ``reg_clk``.

.. list-table:: Clock insertion of ``clk`` (ps), mean arrival at the registers
   :header-rows: 1

   * - Level
     - SS
     - TT
     - FF
   * - ``vfe_tile``, from its own clock pin
     - 196.0
     - 145.2
     - 116.7
   * - ``vfe_top``, from its ``clk`` pin
     - 421.6
     - 316.6
     - 257.7

The top's tree reaches each tile's clock pin that much earlier than its own
registers, so that the tiles' registers and the top's meet. You balance the
chip's clock to the top's ``clk`` pin with the top's insertion delay of the
corner, which the top's Liberty view also carries.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's port
registers, not from the clock pin, so the block's insertion delay is not part
of it. Every port register lies within 30 ps of that mean (port skew 14.5 ps
at the top and 5.6 ps in the tile, at SS, ``release_1.1``). The budgets are
those of Agena-VFE specification, section Port budgets: 400 ps in and out on the pixel stream, 445 ps on the result stream,
2.0 ns on the register port, all with a minimum of 0 ps, and 3.0 ns on the
test ports in the shift mode. Inside the block, each tile input has a minimum
delay of 0 to 65 ps, the earliest arrival that the top delivers at FF less
10 ps (specification, section Tile port budgets). If you time a tile on its
own, use those minimums. Every input is assumed driven by
``BUFx2_ASAP7_75t_L`` and every output loaded with 10 fF. Each corner's
hand-off SDC states them as numbers relative to the clock pin of the register
that sits nearest the mean arrival at that corner (see Hand-off constraints).

Resets
------

``rst_n`` resets the ``clk`` domain and ``reg_rst_n`` the ``reg_clk``
domain. Both are active low and can be asserted asynchronously. Inside the
block each passes through a two-flop synchronizer, so a reset takes effect
within three cycles of its own clock and must be held for at least four. The
two resets need no order. At power-up you start both clocks, assert both
resets and release them in either order.

A register access can begin in the first ``reg_clk`` cycle after
``reg_rst_n`` is released. If the core is still in reset, the access waits
without an acknowledge and executes when the core reset ends. A core reset
alone cuts the result stream, possibly in the middle of a record, empties the
descriptor lists, and the processor must drop a record that has no trailer
after it. A register-port reset alone leaves the core running. The full
behaviour of each reset alone is in Agena-VFE interface, section Clocks and
resets.

In scan (``test_mode`` = 1) both resets are taken straight from their pins,
so hold them inactive during shift and capture unless a pattern tests them.

Register port
-------------

The host reaches the registers through a four-phase request and acknowledge
handshake on ``reg_clk``. It sets ``reg_write``, ``reg_addr`` and
``reg_wdata``, raises ``reg_req`` and holds all four until ``reg_ack`` rises.
After a read, ``reg_rdata`` is valid while ``reg_ack`` is high. The host then
lowers ``reg_req`` and waits for ``reg_ack`` to fall before the next access.
Every access is acknowledged once, including refused writes and unused
addresses. ``reg_irq`` is an active-high level on ``reg_clk``.

Each edge of the handshake crosses two synchronizers, so an access takes about
six ``reg_clk`` cycles from ``reg_req`` to ``reg_ack`` (estimate from the
synchronizer and register stages). A request raised while a core reset holds
``reg_ack`` low waits with its fields held by the host, and it is executed
once with those fields.

Scan
----

Full scan has 30 chains on ``scan_in[29:0]`` and ``scan_out[29:0]``. Each
chain holds flops of one clock only, so the chip's scan controller needs no
lock-up latch between the block's domains. The lengths are those of the
stitched layouts.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
     - Flops a chain
   * - 0 to 23
     - ``clk``
     - Tile ``s`` owns chains ``3s`` to ``3s + 2``
     - 1,685 to 1,686
   * - 24 to 28
     - ``clk``
     - Top
     - 2,063 to 2,064
   * - 29
     - ``reg_clk``
     - Register-port side of the bridge
     - 88

For scan, drive ``test_mode`` to 1, which keeps every gated clock running and
takes the resets from their pins, and use ``scan_en`` to select shift. Shift
runs at 100 MHz on both clocks with 3.0 ns input and output budgets, and
capture is timed at functional speed. The scan flip-flops have only an
inverted output, so data can leave a chain inverted. Each level's chain
report (``reports/scan_chains.txt`` of its layout) lists the flops of every
chain in order, with the inversion at its end. In functional operation tie
``test_mode`` and ``scan_en`` to 0.

Stripe and frame edges
----------------------

The frame is processed as eight stripes of 512 columns, one per tile, and no
result depends on where a stripe edge falls. Corners are decided across
stripe edges by the suppression, and descriptors are computed at every listed
feature whose 15 x 15 window lies inside the frame, also when that window
crosses an interior stripe edge. In descriptor configuration each complete row
takes 14 steps more than its 512 beats, during which the input pauses. Only
features whose window leaves the frame (``r < 7``, ``r > FRAME_ROWS - 8``,
``c < 7``, ``c > FRAME_COLS - 8``) come back flagged without a descriptor.
Corners within 3 columns of the left and right frame edges, in the first 3
rows and in the last 4 rows have score 0. The host lists descriptor features
by region, so write the list in frame raster order (Agena-VFE interface,
section Descriptor configuration).

SRAM macros
-----------

The 24 macros are the kit's ``fakeram7_256x256``, ``fakeram_256x64`` and
``fakeregfile_128x64``. They have no layout in the kit, so they stay empty
cells of their names in the top's GDS, and you merge their layouts at the
chip. Their timing models are characterized at a typical corner only. The
constraints derate their cell delays by 10% each way (0.90 early, 1.10 late)
at every corner, so any timing through a macro pin is an estimate. The port
paths end at registers next to the pins and pass through no macro.

Power
-----

The block has one supply pair, VDD and VSS (0.7 V), and no power switches. It
takes supply from the chip's bump array at a 50 um pitch, with VDD and VSS
alternating in a checkerboard.

.. list-table:: Bumps that the block expects
   :header-rows: 1

   * - Item
     - Value
   * - Array
     - 8 columns x 6 rows at 50 um, centred on the outline, the first site at
       (25.691, 29.44) um from the block's origin
   * - Alternation
     - VDD where the column and row numbers add up to an even number, VSS
       otherwise, so each bump column and row alternates
   * - Left out
     - The two sites at the north end of the two east columns, in the
       keep-out, which leaves 46 bumps, 23 VDD and 23 VSS
   * - Landing pad
     - 16 x 16 um on M9, slotted into five 2 um fingers 1.5 um apart, joined
       by a 2 um spine at each side, as the rule deck's width limit requires
   * - Grid under the pads
     - M9 straps of five 2 um fingers in pairs between the pad columns, M8
       across, and via stacks down to the tiles' M6 straps and the SRAMs' grids

The chip must land each of its bumps on the pad of the same net and bring no
other metal onto the block's M8 and M9. The tiles beside the keep-out
(``u_tile6`` and ``u_tile7``) draw from bumps up to two pitches away.

The static drop is at most 3% per rail at 1.25 times the peak power, shared
as 1.9% for the top and 0.5% for the tile at the peak. Peak power is matching
on random descriptors with all tiles busy: the testbench run
``+test=match_peak`` from 7,667.44 to 9,507.37 ns, on which the block draws
148.9 mW at the typical corner (151.0 mW in release 1.0). The table splits the
top's power run by part (``release_1.1``). Sign-off reports the tiles and the
SRAMs together as its macro power, 125.20 mW.

.. list-table:: Power at the peak, typical corner
   :header-rows: 1

   * - Part
     - Instances
     - Power (mW)
     - How it is counted
   * - Tiles (``vfe_tile``)
     - 8
     - 54.80
     - 6.850 mW each, from the tile's own sign-off run on the same window
   * - ``fakeram7_256x256``, Liberty
     - 8
     - 4.34
     - Internal, switching and leakage power of the Liberty view
   * - ``fakeram_256x64``, Liberty
     - 8
     - 1.03
     - Leakage only. They are not accessed in the window, and their clocks
       are gated while idle
   * - ``fakeregfile_128x64``, Liberty
     - 8
     - 1.03
     - Leakage only, as above
   * - SRAM allowance
     - 24
     - 64.00
     - 5 mW for each ``fakeram7_256x256`` and 1.5 mW for each other SRAM,
       as the specification counts them
   * - Top's own cells
     -
     - 23.69
     - Standard cells of the top, clock tree and hold repair included
   * - Block
     -
     - 148.89
     -

The SRAMs' 70.40 mW rest on the stand-in views and the allowance, so that
part of the power and of the drop below is an estimate. The drop from the
package to the bumps is the chip's.

.. list-table:: Static drop per rail (``make ir-report``)
   :header-rows: 1

   * - Rail
     - Top at peak
     - Top at 1.25 times
     - Tile at peak
     - Tile at 1.25 times
     - Sum at 1.25 times, limit 3%
   * - VDD
     - 8.44 mV (1.206%)
     - 10.55 mV (1.507%)
     - 1.32 mV (0.188%)
     - 1.65 mV (0.235%)
     - 1.742%
   * - VSS
     - 7.35 mV (1.050%)
     - 9.18 mV (1.312%)
     - 1.40 mV (0.200%)
     - 1.75 mV (0.250%)
     - 1.562%

The top's drop is worst on VDD at a cell near the south edge (198.2, 7.8 um)
and on VSS at a clock buffer of the east side (352.8, 150.7 um). The tile's
is worst at leaf clock buffers 8 to 21 um above its pin edge (``release_1.3``,
1,125 MHz).
Each tile's own drop adds to the top's at the tile's supply pins.

The maps ``runs/ir_vfe_tile_VDD.png``, ``ir_vfe_tile_VSS.png``,
``ir_vfe_top_VDD.png`` and ``ir_vfe_top_VSS.png`` name the power they assume
and come from the same runs (``make ir-report``).

Hand-off views
--------------

``make handoff`` writes every view of each level into ``build/handoff/vfe_tile``
and ``build/handoff/vfe_top``, from the routed layouts and their sign-off runs.
For the chip you use the top's folder. The tile's folder is only needed to
read the top's hierarchy or to time the top flat, since the tile instances
are already in the top's GDS and netlist. None of these files is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Made by
   * - ``<level>.gds``
     - all
     - the routed layout streamed with the kit's cells, the top with the
       tile's layout merged in (``make tile-views``, ``make top-views``)
   * - ``<level>.lef``
     - all
     - abstract of the routed layout, every used layer closed but for the pins
   * - ``<level>_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS, TT, FF
     - timing model of the routed layout, each corner in a session of its
       own, from constraints without driving cells
   * - ``<level>.v``
     - all
     - routed netlist with scan, the top with the tiles as instances
   * - ``<level>_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - SS, TT, FF
     - the sign-off run's extraction, copied only from a run whose report
       names the same routed DEF by its hash
   * - ``<level>_func_SS.sdc``, ``_TT.sdc``, ``_FF.sdc``, and the same of
       ``<level>_shift``
     - SS, TT, FF
     - written from the hand-off netlist and parasitics, each corner in a session
       of its own (see below)
   * - ``timing_func.txt``, ``timing_shift.txt``, ``summary.txt``
     - SS, FF
     - worst setup and hold of the hand-off files alone, beside sign-off's

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The project's constraints place the port budgets with a helper of the sign-off
command, which measures the mean clock arrival on the routed layout. You do
not need that helper. Each hand-off SDC is written in OpenROAD, the program
in which sign-off times, from the hand-off netlist, the abstracts, the
libraries and the sign-off parasitics of one corner alone, then the mode's
constraints, with the clocks propagated. The register nearest the mean
arrival differs between corners, so time each corner with its own file. It
also differs between timers: with all three corners in one session, the
1,200 MHz top's hand-off setup at SS read 1.17 ps below sign-off's; written
by the layout tool, the 1,125 MHz tile's read 0.91 ps below; written in plain
OpenSTA, which counts the tiles' and SRAMs' clock pins into the mean, the
1,200 MHz top's read 0.48 ps below (``release_1.2``). The file is then
cleaned of the writer's header and of the library name on each
driving cell, which would tie it to one library, and checked to hold only
SDC commands and object queries: no ``source``, no procedure, no Tcl
variable, and a propagated clock for every clock it creates.

.. list-table::
   :header-rows: 1

   * - Item
     - ``func``
     - ``shift``
   * - Clocks
     - ``clk`` 888 ps, top also ``reg_clk`` 5,000 ps, propagated
     - ``clk`` and ``reg_clk`` 10,000 ps, propagated
   * - Uncertainty
     - 27 ps setup, 8 ps hold
     - 27 ps setup, 8 ps hold
   * - Derates
     - 0.95 early, 1.05 late, the SRAM cells 0.90 and 1.10
     - the same
   * - Case analysis
     - ``test_mode`` and ``scan_en`` at 0
     - ``test_mode`` at 1, ``scan_en`` timed as an input
   * - Port delays
     - the budgets above as numbers, relative to one port register's clock
       pin at the mean arrival (``-reference_pin``), minimum 0 (top) or
       0 to 65 ps (tile inputs)
     - 3,000 ps (top), 3,500 ps (tile), minimum 0 (top) or 0 to 65 ps (tile
       inputs)
   * - Drivers and loads
     - ``BUFx2_ASAP7_75t_L`` on every input, 10 fF on every output
     - the same

Each SDC was loaded alone with the hand-off netlist and the SPEF of the
corner, in a timing session of its own in OpenSTA, the timer that sign-off
uses. Setup is read at SS and hold at FF, in the release run's build.

The kit's sequential libraries give the open-gate clock arc (``CLK`` to
``GCLK``) of every integrated clock gate the condition
``(ENA) + (!ENA * SE)``. With ``SE`` held at 1 in the shift mode, OpenSTA
left every register behind a clock gate untimed under that condition: 8,427
unconstrained endpoints in the tile. Both hand-off sessions therefore read
copies of the six sequential libraries (LVT and SLVT at SS, TT and FF) with
that one condition removed and nothing else changed; ``make handoff`` writes
them into ``build/handoff_logs/liberty`` and stops unless it removed that
condition once for every clock gate of a library. Read the kit's clock gates the same way when you time the
shift mode. The sign-off command reads them the same way in its own runs.

.. list-table:: Worst slack of the hand-off files alone against sign-off (ps), ``release_1.3``
   :header-rows: 1

   * - Level, mode
     - 1,125 MHz setup at SS, hand-off
     - sign-off
     - 1,125 MHz hold at FF, hand-off
     - sign-off
     - 1,200 MHz setup at SS, hand-off
     - sign-off
     - 1,200 MHz hold at FF, hand-off
     - sign-off
   * - ``vfe_tile``, ``func``
     - +62.01
     - +62.02
     - +4.08
     - +4.08
     - +17.24
     - +17.24
     - +4.18
     - +4.18
   * - ``vfe_tile``, ``shift``
     - +4,678.69
     - +4,678.69
     - +4.08
     - +4.08
     - +4,841.78
     - +4,841.78
     - +4.18
     - +4.18
   * - ``vfe_top``, ``func``
     - +81.85
     - +81.84
     - +4.18
     - +4.18
     - +21.73
     - +21.73
     - +5.64
     - +5.64
   * - ``vfe_top``, ``shift``
     - +665.61
     - +665.61
     - +4.18
     - +4.18
     - +597.26
     - +597.27
     - +5.64
     - +5.64

Every slack agrees with sign-off within 0.01 ps, and ``make handoff`` fails
on a difference over 0.1 ps. In release 1.0 the layout tool's own timer read
the tile's hold on the same database 9.4 ps lower (-2.86 ps, on a path
through full adders with negative delays), which is why the hand-off files
are timed in OpenSTA.

What was run and what was not
-----------------------------

Run on the final layouts, in ``make signoff`` from a fresh clone of the
release commit (``release_1.1``): the sign-off
command's every check on both levels (testbench on RTL and netlists, coverage,
mutants, equivalence, crossings, setup and hold in both modes at SS, TT and FF
with extracted parasitics and 5% OCV, port budgets and skew, slew and load,
placement, routing, grid, static drop, DRC and LVS), the scan shift
simulation through every chain, the four-state reset simulation, the
floorplan and scan targets with their faults, the formal runs of the
equivalent mutants, flat timing of the top with its eight tiles at SS and FF,
and the drop of both levels at 1.25 times the peak. Then, in the same clone,
``signoff run --release`` on each level and ``make handoff``, with the timing
of each hand-off SDC alone. The unit benches run in CI (``make unit-benches``),
not in that clone.

Not run or not checked:

* The sign-off DRC deck draws 255 of the top's 1,271 die windows and 36 of
  the tile's 49. The other 1,016 windows of the top and 13 of the tile are
  not checked. In the windows drawn, markers of the rules that the kit's own
  cells break too (11 rules in the tile, 14 in the top) are counted but not
  judged: 22,203 in the tile and 317,046 in the top.
* The SRAMs' layouts are not in the GDS, and their timing rests on
  typical-only views with the derate above.
* Dynamic drop, electromigration (the kit gives no current limit) and
  crosstalk.
* Silicon: no part of this design has been fabricated.
