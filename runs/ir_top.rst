Top IR drop at 1.25 times peak
==============================

``make ir-report`` read the whole sign-off runs of both levels: the tile's on
``build/vfe_tile/final/vfe_tile.def`` (SHA-256 ``e6bc494cd462``, verdict PASS)
and the top's on ``build/vfe_top/final/vfe_top.def`` (SHA-256
``60d421b64510``, verdict PASS, ``vfe_top_signoff_third``). As for the tile
(``ir_tile``), it scales every drop of the sign-off's voltage files by 1.25 and
checks the largest against the sign-off's own figure.

The top's power is 154.455 mW on ``+test=match_peak`` over the busy window from
7667.44 to 9507.37 ns, with each tile at the 7.219 mW of its own run and each
SRAM at its Liberty power plus the specification's 5 or 1.5 mW. The sources are
the 345 points of each net on the bump pads' fingers.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top at peak
     - Top at 1.25 times
     - Top share
     - Tile at 1.25 times
     - Sum, limit 3%
   * - VDD
     - 11.137 mV (1.591%)
     - 13.921 mV (1.989%)
     - 2.375%
     - 0.533%
     - 2.521%
   * - VSS
     - 9.326 mV (1.332%)
     - 11.657 mV (1.665%)
     - 2.375%
     - 0.559%
     - 2.225%

::

   ir_report: vfe_top: VDD 11.137 mV (1.591%) at peak, 13.921 mV (1.989%) at 1.25 x, at clkbuf_2_1__f__13371_ (198.612, 19.17); map build/analysis/ir/ir_vfe_top_VDD.png
   ir_report: vfe_top: VSS 9.326 mV (1.332%) at peak, 11.657 mV (1.665%) at 1.25 x, at clkbuf_2_1__f__13371_ (198.612, 19.44); map build/analysis/ir/ir_vfe_top_VSS.png
   ir_report: PASS VDD at 1.25 x peak: vfe_tile 0.533 + vfe_top 1.989 = 2.521% (at most 3%)
   ir_report: PASS VSS at 1.25 x peak: vfe_tile 0.559 + vfe_top 1.665 = 2.225% (at most 3%)

The maps (``ir_vfe_top_VDD.png``, ``ir_vfe_top_VSS.png``) name the power they
assume. Both rails are worst in the middle line-buffer channel, where the
clock root stands. The grid's history is in ``vfe_top_signoff_second``: at
10.8 um the core M5 straps left that channel at 17.6 mV at the peak.

Not checked: dynamic drop, and current density, which the kit gives no limit
for.

The layout with descriptors across stripe edges
-----------------------------------------------

``make ir-report`` read the tile's whole sign-off run of the current RTL (DEF
SHA-256 ``e6bc494cd462``, the same layout as before) and the top's sign-off
run of the layout of ``vfe_top_stripe_edges`` (SHA-256 ``454725000809``),
and ``make signoff`` repeated it from a fresh clone (``make_signoff_first``).
The top draws 150.997 mW on the same window of ``+test=match_peak``. The
committed maps ``ir_vfe_top_VDD.png`` and ``ir_vfe_top_VSS.png`` are now those
of this layout.

.. list-table::
   :header-rows: 1

   * - Rail
     - Top at peak
     - Top at 1.25 times
     - Top share
     - Tile at 1.25 times
     - Sum, limit 3%
   * - VDD
     - 9.320 mV (1.331%)
     - 11.650 mV (1.664%)
     - 2.375%
     - 0.533%
     - 2.197%
   * - VSS
     - 7.382 mV (1.055%)
     - 9.227 mV (1.318%)
     - 2.375%
     - 0.559%
     - 1.878%

::

   ir_report: vfe_top: VDD 9.320 mV (1.331%) at peak, 11.650 mV (1.664%) at 1.25 x, at clkbuf_8_13__f_clk (324.378, 92.61); map build/analysis/ir/ir_vfe_top_VDD.png
   ir_report: vfe_top: VSS 7.382 mV (1.055%) at peak, 9.227 mV (1.318%) at 1.25 x, at u_feature_path.g_queue\[5\].u_queue.u_entries.u_macro (395.042, 168); map build/analysis/ir/ir_vfe_top_VSS.png
   ir_report: PASS VDD at 1.25 x peak: vfe_tile 0.533 + vfe_top 1.664 = 2.197% (at most 3%)
   ir_report: PASS VSS at 1.25 x peak: vfe_tile 0.559 + vfe_top 1.318 = 1.878% (at most 3%)

The worst points moved from the clock root in the middle line-buffer channel
to a clock buffer under the east column (VDD) and a queue macro beside the
keep-out (VSS).
