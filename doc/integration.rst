Agena-VFE integration notes
===========================

Agena-VFE is delivered as the hard block ``vfe_top``, an ASAP7 block of
401.38 x 308.88 um with four Hamming units in each tile. It contains eight
instances of the hardened tile ``vfe_tile`` and 24 SRAM macros, and it runs
its core at 1.125 GHz. These notes tell you what the chip must provide to the
block and what you receive from it. The ports and registers are specified in
Agena-VFE interface, and the port budgets, the floorplan and the pin edges in
Agena-VFE specification.

The block is not signed off. The tile has passed its whole sign-off, and the
top has reached its first detailed route, whose extraction stopped on 2,272
layout faults. Figures below that name a run record come from ``runs/``.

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
     - 200 MHz
     - Host's register clock
     - Asynchronous to ``clk``. 100 MHz in scan shift

The two clocks need no phase relation. The block makes no divided or
generated clocks, and each clock must run while its reset is asserted. Port
budgets count from the mean clock arrival at the port registers, so the
block's own insertion delay is not part of them. You balance the chip's clock
to the block's clock pins with the insertion delay of the top's hand-off
timing model, which is not yet written. Inside the block the tiles' mean clock
arrival is 189.8 ps at SS (``tile_signoff_first``), and the top's tree reaches
each tile that much earlier than its own registers.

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
alone cuts the result stream, possibly in the middle of a record, and the
processor must drop a record that has no trailer after it. A register-port
reset alone leaves the core running. The full behaviour of each reset alone is
in Agena-VFE interface, section Clocks and resets.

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
addresses. ``reg_irq`` is an active-high level on ``reg_clk``. The register
map, the commands and the outcomes of accesses that meet the running block
are in Agena-VFE interface, section Register port.

Each edge of the handshake crosses two synchronizers, so an access takes about
six ``reg_clk`` cycles from ``reg_req`` to ``reg_ack`` (estimate from the
synchronizer and register stages). The bridge takes the fields of the next
request only once its own handshake with the core has ended, which is about as
long after ``reg_req`` falls. A request raised earlier, for example while a
core reset holds ``reg_ack`` low, waits with its fields held by the host, and
it is executed once with those fields.

Scan
----

Full scan has 30 chains on ``scan_in[29:0]`` and ``scan_out[29:0]``. Each
chain holds flops of one clock only, so the chip's scan controller needs no
lock-up latch between the block's domains. The lengths below are those of the
placed layouts (``targets``).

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
     - 1,896 to 1,897
   * - 29
     - ``reg_clk``
     - Register-port side of the bridge
     - 86

For scan, drive ``test_mode`` to 1, which keeps every gated clock running and
takes the resets from their pins, and use ``scan_en`` to select shift. Shift
runs at 100 MHz on both clocks with 3.0 ns input and output budgets, and
capture is timed at functional speed. In functional operation tie
``test_mode`` and ``scan_en`` to 0.

Power
-----

The block has one supply pair, VDD and VSS, and no power switches. It takes
supply from the chip's bump array at a 50 um pitch, with VDD and VSS
alternating in a checkerboard across the outline. The north-east 70 x 70 um
of the outline is a keep-out for the chip's process and thermal monitor and
its analog-supply bumps. The block puts no cell, wire, strap or bump there,
and the chip places none of the block's VDD or VSS bumps there.

The block's bump sites form an 8 x 6 array centred on the outline, from
(25.691, 29.44) um, with VDD where the column and row numbers add up to an
even number. The two sites at the north end of the two east columns fall in
the keep-out, which leaves 46 bumps, 23 VDD and 23 VSS. The block takes each
bump as a 16 um landing pad on M9, slotted into 2 um fingers as the rule deck's
width limit requires, and M8 and M9 carry its power grid only, so no chip
signal can cross the block on those layers.

The block's static drop is at most 3% per rail at 1.25 times its peak power,
measured from the points under the bump pads. It is shared as 1.9% for the
top and 0.5% for the tile at the peak. The drop from the package to the bumps
is the chip's. Peak power is matching on random descriptors with all tiles
busy. The block draws 154.5 mW at the typical corner, the tiles 7.22 mW each
and the SRAMs their Liberty power plus the 5 or 1.5 mW that the specification
counts for each (``vfe_top_signoff_third``). At 1.25 times that power the drop
is 2.521% on VDD and 2.225% on VSS, both levels together. The hand-off carries
the per-rail IR maps of both levels with the power they assume (``ir_tile``,
``ir_top``).

Hand-off views
--------------

Each level writes its views into a ``final`` folder under ``build/``. You
build the tile's with ``make tile`` and sign the tile off with
``make signoff-tile``. You build the top's with ``make final-top``, which runs
the top's flow from synthesis through ``make route-top`` first.

.. list-table::
   :header-rows: 1

   * - View
     - ``vfe_tile``
     - ``vfe_top``
   * - GDS
     - ``build/vfe_tile/final/vfe_tile.gds`` (``make gds-tile``), with the
       kit's cells
     - ``build/vfe_top/final/vfe_top.gds`` (``make final-top``), with the
       tile's layout merged in
   * - LEF
     - ``build/vfe_tile/final/vfe_tile.lef`` (``make tile-views``)
     - ``build/vfe_top/final/vfe_top.lef`` (``make top-views``)
   * - Liberty
     - ``build/vfe_tile/final/vfe_tile_SS.lib``, ``_TT.lib`` and ``_FF.lib``
       (``make tile-views``)
     - ``build/vfe_top/final/vfe_top_SS.lib``, ``_TT.lib`` and ``_FF.lib``
       (``make top-views``), each written in a session of its own
   * - Netlist
     - ``build/vfe_tile/final/vfe_tile.v`` (``make tile``), scan inserted
     - ``build/vfe_top/final/vfe_top.v`` (``make final-top``), with the tiles
       as instances
   * - DEF and SPEF
     - ``build/vfe_tile/final/vfe_tile.def`` and ``.spef`` (``make tile``)
     - ``build/vfe_top/final/vfe_top.def`` and ``.spef`` (``make final-top``)
   * - SDC
     - ``constraints/vfe_tile_func.sdc`` and ``vfe_tile_shift.sdc``
     - ``constraints/vfe_top_func.sdc`` and ``vfe_top_shift.sdc``
   * - Sign-off report
     - ``build/vfe_tile/final/report.json`` (``make signoff-tile``)
     - ``build/vfe_top/final/report.json``, copied from
       ``build/signoff/vfe_top/report.json`` after ``make signoff-top``

Both levels' views are built and both sign-offs pass. The ASAP7 SRAM macros have no layout in the kit, so they stay
empty cells of their names in the top's GDS, and you merge their layouts at
the chip. Their timing models are characterized at a typical corner only, so
any timing through a macro pin is an estimate. The port paths end at
registers next to the pins and do not pass through a macro.

Tile abstract
-------------

The tile ``vfe_tile`` is hardened once and placed eight times inside the top.
You need its abstract only to read the top's hierarchy or to trace timing into
a tile, because the tile instances are already in the top's GDS and netlist.
The abstract is delivered with the top's views.

* LEF: a 69.17 x 69.93 um outline, all 560 signal pins on the south edge on
  M3 and M5, the 26 M6 supply straps as power pins, and every layer from M1 to
  M6 closed over the whole outline but for the pins.
* Liberty per corner, from the routed tile's extracted wires. Every tile port
  is registered next to its pin, so the model holds only short pin-to-register
  and register-to-pin arcs, with the scan arcs kept for the top's shift mode.
