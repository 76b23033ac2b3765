First tile sign-off
===================

The routed tile of ``tile_route_first`` was signed off whole
(``signoff run signoff/vfe_tile.toml``, 12 min 56 s). Every check of the
layout, the timing, the logic and the decks passed. What failed rests on the
testbench, whose only run for the tile is ``+test=match_peak`` of the top-level
testbench.

Timing
------

Extracted at each corner, in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ps)
     - Hold (ps)
     - Mean clock arrival (ps)
     - Port register skew (ps)
   * - SS
     - +51.3
     - +19.5
     - 189.8
     - 12.9
   * - TT
     - +101.3
     - +11.2
     - 141.2
     - 9.0
   * - FF
     - +126.1
     - +6.5
     - 113.7
     - 6.4

::

   PASS  slack        30 of 30 items passed, 137 s
   PASS  clocks       10 of 10 items passed, 558 s
   slack setup/func/SS pass 0.051295 ns (at least 0), query_unit[0] to query_target[0]$_DFF_P_/D
   slack hold/func/FF pass 0.00654 ns (at least 0), ref_data[238] to reference_bits[238]$_DFF_P_/D
   clocks port_skew/func/SS/clk pass 0.012874 ns (at most 0.0444), threshold[1]$_DFF_P_/CLK at 0.2026, mean 0.1898; 0 of 552 port registers over
   clocks slew/func/TT pass 30.565 ps (at most 60), g_unit[3].g_present.u_hamming.query[158]$_DFF_P_/CLK; 0 of 5056 pins over

The registers' arrivals spread over 27.2 ps. The worst hold path at every
corner is a reference bus input, whose minimum input delay counts from the mean
arrival. The top balances its tree against the mean arrivals above.

Layout and decks
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die (um)
     - 69.17 x 69.93
   * - Cell area (um2)
     - 3,447.9
   * - Utilization
     - 74.6%
   * - Wire length (um)
     - 114,331
   * - Router and deck violations
     - 0 and 0
   * - Power at ``match_peak`` (mW)
     - 7.22
   * - Static drop, VDD and VSS
     - 0.43% and 0.45% (at most 0.5%)

::

   PASS  lvs          7 of 7 items passed, 198 s
   PASS  drc          3 of 3 items passed, 691 s
           note: 22738 markers lie in 11 rules that stock blocks break too, and are not judged
   ir drop/VSS pass 0.44743 % (at most 0.5), 3.13 mV at clkbuf_leaf_1_g_unit_2__g_present_u_hamming__0426_ (40.878, 11.07)

The worst drop lies over the Hamming units, 11 um above the pin edge.

Open items
----------

::

   FAIL  coverage     1 of 3 items passed, 203 s
           fail lines: 68.59 % (at least 90), 107 of 156 covered
   FAIL  mutants      0 of 2 items passed, 698 s
           fail all: 26.667 % (at least 85), 8 of 30 caught (0 others proved equivalent)
           fail control: 50 % (at least 70), 10 of 20 caught (0 others proved equivalent)
   FAIL  gatesim      0 of 2 items passed, 630 s
           fail synth/test=match_peak: fails from ones: %Error: vfe_feature_path.sv:164: Assertion failed in vfe_tb.dut.u_feature_path.list_write_free

Coverage and mutants stay short while the tile's bench runs only
``match_peak``, which leaves the corner and descriptor logic idle. The gate
simulation fails from an all-ones start on both netlists, at an assertion of
the top's feature path that fires at the first clock edge, before reset has
acted. These items are listed in ``signoff/pending``. ``record`` had no row for
the tile yet.

A second whole run, started while the testbench was being changed, failed the
netlist and power runs at cycle 97 (``reg_ack rose with no request``) on the
RTL as well, so its function results say nothing of the tile. Its layout and
timing figures equal the first run's.

A third whole run on the committed testbench, with ``--record``
(11 min 37 s), repeated every figure of the first, and wrote the main figures
to ``runs/signoff.csv``:

::

   SIGNOFF OPEN vfe_tile (not signed off): 23 passed; open: coverage, mutants, gatesim; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Once the RTL's assertions waited for reset, the gate simulation passed on both
netlists from every start, and its rows left ``signoff/pending``. The last
whole run (``make signoff-tile``, 13 min 28 s with the rebuild from the clock
tree on) gave the same layout and timing figures and held them to the record:

::

   PASS  gatesim      2 of 2 items passed, 504 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN vfe_tile (not signed off): 25 passed; open: coverage, mutants; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

With all twelve testbench runs listed for the tile, coverage and mutants
passed, and their rows left ``signoff/pending``. The two new throughput figures
of the corner runs were added to ``runs/signoff.csv``. The tile then signed off
whole on the same layout (16 min 7 s, on a machine shared with other runs):

::

   PASS  coverage     3 of 3 items passed, 443 s
   PASS  mutants      2 of 2 items passed, 909 s
           all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
           control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

``make signoff-tile`` keeps the report of that run beside the views, in
``build/vfe_tile/final/report.json``, for the top's check of its levels. The
merge writes a new time into every GDS it streams, so a GDS streamed again
needs a new whole run of the tile before the top can count it.
