Third top sign-off
==================

The third top layout (commit ``caeda75``) has the core M5 straps at 5.4 um and
a port buffer at the pin of every input port whose nearest load was over 30 um
away. Its first detailed route stopped at the 1,200 s limit with shorts, and
one round of rerouting the 56 shorted nets closed it. The repair stage
buffered 93 ports. ``signoff run signoff/vfe_top.toml --record`` on
``build/vfe_top/final/vfe_top.def`` (SHA-256 ``60d421b64510``) took 44
minutes:

::

   SIGNOFF PASS vfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Second sign-off
     - Third sign-off
   * - Setup WNS, func, SS / TT / FF (ps)
     - +116.5 / +190.0 / +234.2
     - +100.0 / +184.6 / +226.2
   * - Hold WNS, func, SS / TT / FF (ps)
     - +17.5 / +9.0 / +5.7
     - +21.0 / +14.4 / +7.7
   * - Setup WNS, shift, SS (ps)
     - +686.4
     - +641.6
   * - Clock latency of ``clk`` at SS, clock skew, port skew (ps)
     - 433.4, 48.1, 27.5
     - 444.4, 44.9, 24.4
   * - Worst slew
     - 0.3226 ns against 0.32 ns
     - within every limit
   * - Power at the matching peak (mW)
     - 150.2
     - 154.5, of it 128.2 in macros
   * - Static drop VDD, VSS at the peak
     - 2.52%, 2.44%
     - 1.59% (11.1 mV), 1.33% (9.3 mV)
   * - Judged DRC markers (255 of 1,271 windows), router markers
     - 0, 0
     - 0, 0
   * - Placed cells, cell area
     - 47,050
     - 60,224, 9,434 um2 (65.0% of the core with the macros)

Every check that the command makes passed: timing in both modes at SS, TT and
FF with extracted parasitics, port budgets and skew, slew and load, clocks,
crossings, equivalence with the RTL, the testbench on the RTL and the
netlist, coverage (99.3% of lines, 98.5% of branches), mutants (28 of 30),
placement, routing, grid, drop, DRC, LVS and the tile's levels.

The drop is now worst at a clock buffer of the tree in the middle line-buffer
channel (198.6, 19.2), as before, but at 11.1 mV in place of 17.6 mV.
``make ir-report`` scaled both levels' drops to 1.25 times their measured
peak: the top reads 1.989% (VDD) and 1.665% (VSS) against its 2.375% share,
and with the tile's 0.533% and 0.559% the sums are 2.521% and 2.225% against
3% (``ir_top``).

Not checked: the DRC windows that the deck did not draw (1,016 of 1,271), and
the SRAMs' timing beyond their typical views, which the constraints derate by
10% each way.
