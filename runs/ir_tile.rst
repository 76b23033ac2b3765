Tile IR drop at 1.25 times peak
===============================

The tile's grid has M1 and M2 rails under M5 and M6 straps, with a denser strap
pitch over the Hamming units, and each supply net is fed over its 13 pin shapes
on M6. ``scripts/ir_report.py`` read the whole sign-off run of the routed tile
on ``build/vfe_tile/final/vfe_tile.def`` (SHA-256 ``e6bc494cd462``, verdict
PASS) and scaled its static drop to 1.25 times the peak power. Two earlier whole
runs on the same DEF gave the same figures.

Power and scaling
-----------------

The sign-off measured 7.219 mW on ``+test=match_peak`` in the functional mode at
the typical corner, with activity counted over the busy window from 7647.01 to
9486.95 ns. Leakage is 0.035 mW of it. The solver draws each instance's power
as a fixed current at the 0.7 V supply, so every node's drop is linear in the
power. The report therefore multiplies each drop of the voltage files by 1.25,
which stands for 9.02 mW, and checks that the largest drop in those files equals
the figure of the sign-off's own report (3.132 mV), so that the files and the
report come from one run.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rail
     - At peak
     - At 1.25 times peak
     - Tile share at 1.25 times
     - Left
   * - VDD
     - 2.983 mV (0.426%)
     - 3.729 mV (0.533%)
     - 0.625%
     - 0.092%
   * - VSS
     - 3.132 mV (0.447%)
     - 3.915 mV (0.559%)
     - 0.625%
     - 0.066%

::

   ir_report: vfe_tile: VDD 2.983 mV (0.426%) at peak, 3.729 mV (0.533%) at 1.25 x, at clkbuf_leaf_1_g_unit_2__g_present_u_hamming__0426_ (40.878, 11.07)
   ir_report: vfe_tile: VSS 3.132 mV (0.447%) at peak, 3.915 mV (0.559%) at 1.25 x, at clkbuf_leaf_1_g_unit_2__g_present_u_hamming__0426_ (40.878, 10.8)

Both rails are worst at the same leaf clock buffer of a Hamming unit, 11 um
above the pin edge. The drop is highest between 28 and 45 um in x below 15 um
in y, and along a column near x = 42 um up to about 35 um in y. Above 40 um in
y it stays under 0.24% on both rails.

.. figure:: ir_vfe_tile_VDD.png

   VDD drop at 1.25 times peak. Each square is the largest drop of the cell
   pins inside it, and grey squares hold no pin.

.. figure:: ir_vfe_tile_VSS.png

   VSS drop at 1.25 times peak.

Open
----

The limit of 3% applies to the sum of both levels, and the top's whole
sign-off had not run, so ``make ir-report`` fails for now on the top's missing
power figure. The drop was computed only at the power of the typical corner,
which is the sign-off's default. The script failed as intended on a voltage file
with one voltage that is not a number, and on a VSS file whose drops were halved,
which no longer matched the report.
