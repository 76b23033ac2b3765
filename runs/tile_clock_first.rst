First tile clock tree
=====================

The placed tile of ``tile_place_first`` run 4 got its clock tree
(``make clock-tile``), with clock wires priced on M5. The constraints were then
read again with the tree built, so that the port delays count from the mean
clock arrival at the tile's registers, and setup and hold were repaired.

::

   [INFO CTS-0010]  Clock net "clk" has 5056 sinks.
   [INFO CTS-0018]     Created 264 clock buffers.
   [INFO CTS-0901]  Latency 154.3 - 178.7 ps, skew 24.5 ps, largest slew at a register 58.5 ps, wire 7782 um
   [INFO RSZ-0046] Found 466 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 958 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement
     - Clock tree
   * - WNS (ps)
     - +53.5
     - +72.5
   * - TNS (ps)
     - 0
     - 0
   * - Hold WNS (ps)
     - -9.2 (ideal clocks)
     - +6.7
   * - Cell area (um2)
     - 3,125
     - 3,271

The insertion delay of 154 to 179 ps is close to the 200 ps that the tile's port
budgets assume. Nearly all hold buffers sit on the input port registers
(``column``, ``threshold``, ``reference_bits``): their minimum input delay is 0
against the mean clock arrival, and the registers nearest the pins are clocked
after that mean. The worst setup path is ``u_descriptor.desc_bits[14]`` to its
output port.

Not checked: the fast corner, hold with routed wires, and the tree's behaviour
with ``test_mode`` set, where every clock gate is open.
