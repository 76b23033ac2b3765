Second top sign-off
===================

``signoff run signoff/vfe_top.toml --record`` on the second top layout
(``vfe_top_route_second``, commit ``29e0b74``) took 41 minutes:

::

   SIGNOFF FAIL vfe_top (not signed off): 25 passed; failed: crossings, drc, electrical, record; open: ir; not applicable: frozen, antenna, rebuilt, faults

Three of the four failures are the pending list's own: the rows for the reset
crossing, the M7 and M9 widths and the missing record found nothing left to
fail, and sign-off asks for such rows to go. The reset bypass built from cells
leaves no path from ``rst_n`` into the core with ``test_mode`` low, the finger
grid leaves no width marker in the 255 windows that the deck drew, and the run
wrote the top's rows into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - First sign-off
     - Second sign-off
   * - Setup WNS, func, SS / TT / FF (ps)
     - +53.8 / +155.5 / +204.4
     - +116.5 / +190.0 / +234.2
   * - Hold WNS, func, SS / TT / FF (ps)
     - +12.1 / +5.3 / +2.9
     - +17.5 / +9.0 / +5.7
   * - Setup WNS, shift, SS (ps)
     - +548.9
     - +686.4
   * - Clock latency of ``clk`` at SS, clock skew, port skew (ps)
     - 426.9, 59.8, 31.6
     - 433.4, 48.1, 27.5
   * - Power at the matching peak (mW)
     - 245.2, of it 222.0 in macros
     - 150.2, of it 128.2 in macros (tiles 57.8, SRAMs 70.4)
   * - Static drop VDD, VSS
     - 3.60%, 4.78%
     - 2.52% (17.6 mV), 2.44% (17.1 mV)
   * - Judged DRC markers (255 of 1,271 windows)
     - 184
     - 0
   * - Router markers
     - 0
     - 0
   * - Coverage, lines and branches
     - 
     - 99.3%, 98.5%
   * - Mutants caught
     - 
     - 28 of 30 (93.3%)

The SRAMs now draw 6.4 mW by their Liberty views during the matching peak,
against 164.2 mW before: their clocks stop when they are not accessed, and
the queues and score lines are idle in matching. Each still counts with the
specification's 5 or 1.5 mW on top (64 mW).

Failed items
------------

``electrical``: one pin misses the slew limit by 2.6 ps.

::

   fail slew/func/SS: 1 pins over; worst load_slew193244/A 0.3226 ns (at most 0.32)

The pin is the first buffer of ``scan_in[12]``, which stands 135 um from its
port, under tile 4. Repair leaves the wire from a port alone, and the repair
stage only buffered ports that met logic. It now also buffers, at the pin, each
input port whose nearest load is over 30 um away.

``ir``: the drop is highest along the middle line-buffer channel, between line
buffers 4 and 5, where the clock root, the ports of the middle of the die and
the reference select stand. The drop map in 20 um squares (mV, VDD, from
``ir/VDD.voltage.csv``) shows the channel at 14 to 17.6 mV over its whole
height, and the other three channels at 4 to 10 mV:

::

       x:  140  160  180  200  220
   y  80   4.5  7.4 17.6 17.6  4.3
   y  40   3.8  0.0 15.7 14.6  3.9
   y   0   0.0  0.0 14.3 14.2  0.0

A square with no cell pin reads 0.0.

At 10.8 um the core M5 straps leave one strap of each net in the 14.3 um
channel, so the rails there are fed from one side. The next layout has the
core M5 straps at 5.4 um.

Not checked in this run: the drop at 1.25 times the measured power (the
project's IR report does that), the DRC windows that the deck did not draw,
and flat timing of this layout with its tiles.
