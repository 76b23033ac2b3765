Top with descriptors across stripe edges
========================================

The RTL change that serves descriptors across interior stripe edges
(commits ``10b1394`` and ``d9be376``, design review C7) adds to the top a
112-bit register of the oldest line beside each line buffer of stripes 1 to
7, a 120-bit select in front of each column register, and the control of 14
steps after each descriptor row. The tile is unchanged, and its netlist was
synthesized again and compared byte for byte with the signed-off one before
its layout was reused. The top was built again from synthesis
(``make final-top``, 5 minutes 32 s from the placed database on six threads)
in the outline that the specification now fixes (401.382 x 308.88 um).

Synthesis
---------

Synthesis gave 32,196 cells, 2,281 more than before (29,915), of them 833
registers, 740 AO32 selects and 622 inverters. Every flip-flop that synthesis
may use has only a QN output and registers keep their polarity, so the shift
register of the oldest line needs an inverter between stages. Synthesis
estimated its worst path, from the register port's write data to the list
count, at 0 ps to spare.

Placement and global route
--------------------------

The placer put the oldest-line registers of stripe ``s + 1`` beside the
column registers of stripe ``s`` in the band above the macros, not in the
channel of their own line buffer, because they feed nothing else. The offered
columns therefore leave the channels from the read registers, as the column
buses did before, and run along the band. The mean positions (um) were:

.. list-table::
   :header-rows: 1

   * - Stripe
     - Column registers
     - Oldest-line registers
     - Macro read registers
   * - 1
     - (50.1, 116.8)
     - (38.8, 42.6)
     - (46.8, 32.8)
   * - 2
     - (108.2, 128.4)
     - (46.1, 103.1)
     - (125.1, 48.7)
   * - 4
     - (190.2, 122.6)
     - (102.1, 111.9)
     - (200.8, 45.0)
   * - 6
     - (262.8, 126.7)
     - (188.3, 111.4)
     - (266.8, 35.3)

Global routing left no overflow. Its tightest gcell was at the foot of the
channel between line buffers 2 and 3:

::

   [INFO GRT-9011] Tightest area (131.1, 17.1) (133.4, 19.4) um: 126% of what detailed routing can fill; 9.8% of the die is above 100%.

The signed-off layout had 120% at (131.1, 73.0). The estimated congestion map
of the placed top (RUDY, from the placed DEF) showed its densest places in the
line-buffer channels, whose lowest 30 um the placement already holds to 50%,
and no spot along the band where the offered columns run. The
detailed route was therefore started unchanged, and it closed with no
violation in one pass. Setup at SS read +83.4 ps after placement, +3.35 ps
after global routing, and +22.06 ps after the route and the repair stage, all
on the same suppression path (``decide_col[0]`` to a stripe's edge result),
whose launch carries three hold buffers ahead of its fan-out.

Sign-off
--------

``signoff run signoff/vfe_top.toml --record`` on
``build/vfe_top/final/vfe_top.def`` (SHA-256 ``454725000809``, RTL of commit
``d9be376``) renewed the
recorded figures. It failed only the ``levels`` check, which had read a copy
of the tile's earlier report left in the build folder under another name. The
tile's own sign-off of the same RTL passed in the whole run recorded in
``make_signoff_first``, which judges this layout again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third sign-off
     - This layout
   * - Synthesized cells
     - 29,883
     - 32,164
   * - Setup WNS, func, SS / TT / FF (ps)
     - +100.0 / +184.6 / +226.2
     - +45.9 / +185.7 / +229.7
   * - Hold WNS, func, SS / TT / FF (ps)
     - +21.0 / +14.4 / +7.7
     - +19.4 / +13.0 / +6.0
   * - Setup WNS, shift, SS (ps)
     - +641.6
     - +682.2
   * - Clock latency of ``clk`` at SS, clock skew, port skew (ps)
     - 444.4, 44.9, 24.4
     - 398.9, 44.9, 22.7
   * - Worst slew (ns, limit 0.32)
     - within every limit
     - 0.2934 at a column buffer
   * - Power at the matching peak (mW)
     - 154.5, of it 128.2 in macros
     - 151.0, of it 128.1 in macros
   * - Static drop VDD, VSS at the peak
     - 1.59% (11.1 mV), 1.33% (9.3 mV)
     - 1.33% (9.3 mV), 1.05% (7.4 mV)
   * - Judged DRC markers (255 of 1,271 windows), router markers
     - 0, 0
     - 0, 0
   * - Cell area, timed endpoints
     - 9,434 um2, 52,349
     - 8,708 um2, 55,695
   * - Lines and branches covered, mutants caught
     - 99.3%, 98.5%, 28 of 30
     - 99.4%, 98.6%, 29 of 30

The setup margin fell from +100.0 to +45.9 ps on the suppression path above,
which the change did not touch. Its launch net carries three hold buffers
(74 ps) before it fans out, which an ECO could move onto the branches that
need them. It was left, since the path meets timing at every corner.

The one surviving mutant (stripe 4's score-line write enable) and the
earlier survivor (line buffer 0's lost reset) are shown equivalent by the
formal runs of ``make formal-mutants``. Both prove by k-induction at depth 12
and each has variants that must fail and do.

Not checked: the DRC windows that the deck did not draw (1,016 of 1,271), and
the SRAMs' timing beyond their typical views, which the constraints derate by
10% each way.
