Agena-VFE integration notes
===========================

Agena-VFE is delivered as the hard block ``vfe_top``, an ASAP7 block of
about 440 x 335 um with three Hamming units (estimate until the first placed
top). It contains eight instances of the hardened tile ``vfe_tile`` and 24
SRAM macros, and it runs its core at 1.125 GHz. These notes tell you what the
chip must provide to the block and what you receive from it. The ports and
registers are specified in Agena-VFE interface, and the port budgets, the
floorplan and the pin edges in Agena-VFE specification.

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
to the block's clock pins with the insertion delay that the hand-off timing
model reports (to be measured on the routed top).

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
Every access is acknowledged, including refused writes and unused addresses.
``reg_irq`` is an active-high level on ``reg_clk``. The register map, the
commands and the outcomes of accesses that meet the running block are in
Agena-VFE interface, section Register port.

Each edge of the handshake crosses two synchronizers, so an access takes about
six ``reg_clk`` cycles from ``reg_req`` to ``reg_ack``, and the bridge takes
the next request about as long after ``reg_req`` falls (estimate from the
synchronizer and register stages, to be measured in simulation). A request
raised earlier simply waits.

Scan
----

Full scan has 30 chains on ``scan_in[29:0]`` and ``scan_out[29:0]``. Each
chain holds flops of one clock only, so the chip's scan controller needs no
lock-up latch between the block's domains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Registers
   * - 0 to 23
     - ``clk``
     - Tile ``s`` owns chains ``3s`` to ``3s + 2``
   * - 24 to 28
     - ``clk``
     - Top
   * - 29
     - ``reg_clk``
     - Register-port side of the bridge

For scan, drive ``test_mode`` to 1, which keeps every gated clock running and
takes the resets from their pins, and use ``scan_en`` to select shift. Shift
runs at 100 MHz on both clocks with 3.0 ns input and output budgets, and
capture is timed at functional speed. No chain is longer than about 2,500
flops, and the exact lengths are in the hand-off netlist (to be measured). In
functional operation tie ``test_mode`` and ``scan_en`` to 0.

Power
-----

The block has one supply pair, VDD and VSS, and no power switches. It takes
supply from the chip's bump array at a 50 um pitch, with VDD and VSS
alternating in a checkerboard across the outline. The north-east 70 x 70 um
of the outline is a keep-out for the chip's process and thermal monitor and
its analog-supply bumps. The block puts no cell, wire, strap or bump there,
and the chip places none of the block's VDD or VSS bumps there. The
block takes each bump as a 16 um landing pad on M9, and M8 and M9 carry its
power grid only, so no chip signal can cross the block on those layers.

The block's static drop is at most 3% per rail at 1.25 times its peak power,
which is 2.4% at the measured peak, measured from the points under the bump
pads. It is shared as 1.9% for the top and 0.5% for the tile. The drop from
the package to the bumps is the chip's. Peak power is matching on random
descriptors with all tiles busy, estimated at 125 mW until the first power
run. The hand-off carries the per-rail IR maps of both levels with the peak
power they assume, and these figures replace the estimate when measured.

Hand-off views
--------------

The Makefile builds the hand-off views of ``vfe_top`` under
``build/handoff/``. The exact paths will be set by the flow.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of ``vfe_top`` with the tiles and SRAM macros merged in
   * - LEF
     - Abstract of ``vfe_top``: outline, signal pins on the west and south
       edges, M9 landing pads, routing obstructions and the keep-out
   * - Liberty
     - Timing model of ``vfe_top`` per corner (SS at 0.63 V and 100 C, FF)
   * - Netlist
     - Verilog netlist of ``vfe_top`` and ``vfe_tile`` with scan inserted
   * - SPEF
     - Extracted parasitics per corner
   * - SDC
     - Constraints of the modes ``func`` and ``shift``

The ASAP7 SRAM models are characterized at a typical corner only, so any
timing through a macro pin is an estimate. The port paths end at registers
next to the pins and do not pass through a macro.

Tile abstract
-------------

The tile ``vfe_tile`` is hardened once and placed eight times inside the top.
You need its abstract only to read the top's hierarchy or to trace timing into
a tile, because the tile instances are already in the top's GDS and netlist.
The abstract is delivered with the top's views.

* LEF: a square outline of about 80 um (estimate until the first synthesis),
  all signal pins and the clock pin on one edge on M3 and M5, the M6 power
  straps as power pins, and routing obstructions on M1 to M6.
* Liberty per corner, from the routed tile. Every tile port is registered next
  to its pin, so the model holds only short pin-to-register and
  register-to-pin arcs.
