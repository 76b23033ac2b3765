Top clock tree
==============

The placed top got its tree from ``make clock-top``: clock wires priced on M5,
BUFx12f at the root, BUFx4 to BUFx12f in the tree and a skew bound of 20 ps.
The tiles' slow views give their clock insertion delay (``max_clock_tree_path``
188 to 219 ps, ``min_clock_tree_path`` 151 to 181 ps), so the builder reaches
each tile's clock pin that much ahead of the top's registers. The 32 SRAM clock
pins are taken off ``clk`` before the tree and hung on it afterwards. The
constraints are then read again with the tree built, and setup and hold are
repaired at SS and FF together.

::

   [INFO CTS-0901]  Latency 273.2 - 477.2 ps, skew 204.0 ps, largest slew at a register 32.7 ps, wire 24309 um
   [INFO CTS-0901]  Latency 115.5 - 117.5 ps, skew 2.0 ps, largest slew at a register 22.4 ps, wire 295 um
   [WARNING CTS-0928] By the timer the registers of clk lie 95.4 ps apart, over all ways and edges, derates included.

The first line counts the tiles' clock pins among the sinks, the second is
``reg_clk``. Late arrivals at SS, against the mean of the 9,515 registers of
``clk`` (491.0 ps):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Offset from the mean (ps)
   * - port registers of ``clk`` (138)
     - -8.2 to +5.9
   * - tile clock pins
     - -204.1 to -195.5
   * - SRAM clock pins
     - -75.7 to +9.9

SRAM clocks
-----------

Three ways of hanging the SRAM clock pins were tried on the same placement.

.. list-table::
   :header-rows: 1

   * - SRAM clock pins
     - Offset from the mean (ps)
     - Hold after repair (ps, FF)
   * - on the parent net of the nearest free register's leaf
     - -17 to +129
     - +5.1
   * - on the free net whose driver's arrival was nearest the mean less 20 ps
     - -13 to +227
     - -168.5
   * - on a BUFx8 of their own per macro, fed from the net picked in three rounds
     - -80 to +10
     - +5.2

Free nets are those of the tree with no clock gate above them, since the
macros are clocked without one. The queues and score lines in the east column
lie up to 80 um from the nearest free net, and on a shared leaf net that wire
and six macro pins made their clock up to 227 ps late. A buffer of its own next
to each macro keeps its pins and wire off the tree's nets. Each round reads the
arrival at every macro and corrects the pick of its feeding net.

Constraints
-----------

The first tree met -416 ps at SS on paths from ``rst_n``. Their input delay
counted from the mean arrival at the registers, which adds about 500 ps of
latency, while their bound (``set_max_delay 888 -ignore_clock_latency``) leaves
latency out. The reset input delays now name the clock alone. The reset bypass
mux (``u_reset_sync``) was synthesized as an AO222 whose third term, the
synchronized reset and the inverted pin, keeps a path from ``rst_n`` into the
core in functional mode. It stays timed under the 888 ps bound and has 30 ps in
hand after global routing.

Hold
----

Hold repair after the tree added 5,729 buffers, and 4,157 more after global
routing. The largest share sits on scan shift paths (``SI`` pins), which the
flow times in the functional mode with ``scan_en`` free, then on the fakeram
inputs, which need 50 ps of hold.

Not checked here: the tree with ``test_mode`` set, and the arrival of each
SRAM clock at FF, which the report reads at the slowest corner only.
