Hold-repair cells of release 1.0 by class
=========================================

Release 1.0 carries 2,540 hold-repair cells in the tile and 9,354 in the top,
each named ``hold*`` by the router's hold repair. Before release 1.1 cuts them
at their causes, this record sorts them by what they serve and measures each
class's area, power and clock skew. The layouts measured are the final ones of
the 1.0 build (the same DEF as the release) in
``/var/cache/agena-vfe/rehearsal_7c10b45/build``, with that build's sign-off
power run.

What was run
------------

::

   make hold-classes HOLD_BUILD=/var/cache/agena-vfe/rehearsal_7c10b45/build \
     HOLD_OUT=/var/cache/agena-vfe/helperC/hold_classes

The target runs ``scripts/hold_classes.tcl`` in the router four times, once
per level and corner, with one corner loaded in each session. Each session
reads the level's final DEF and routed SPEF, the flow's constraints
(``read_constraints``, or ``read_top_constraints`` at the top) and propagated
clocks. The top reads the tile by its Liberty view of the same corner and the
SRAMs by the kit's fakeram Liberty. The constraints are the functional ones
with ``scan_en`` freed, as the repair saw them, so the scan-in paths are timed.
The FF session follows each hold cell's output through further hold cells,
buffers and gates to the first register, clock gate, macro, tile or port pin,
and writes the worst hold path into each of those pins. The SS session writes
the setup slack at the pin that drives each hold chain. The whole target took
30 s. For a 1.1 build, point ``HOLD_BUILD`` and ``HOLD_SIGNOFF`` at its build
and sign-off folders.

``scripts/hold_classes.py`` then sorts each cell into the first class that one
of its end pins falls in and adds up the sign-off power run's
``instances.tsv`` (match_peak, TT) by instance. It stops with an error on a
missing file, on an end pin that no class takes, on a register pin without a
hold path, and when the layout and the power run name different hold cells.
That was seen once on a copy of the tile's table with one load changed to a
NAND2 input, and once with the path table removed::

   hold_classes: FAIL hold1171 reaches g_unit[3].g_present.u_hamming.u_popcount.group_count[61]$_DFF_P_/SI (NAND2xp5_ASAP7_75t_L A), which no class takes
   hold_classes: FAIL /var/cache/agena-vfe/helperC/bad/vfe_tile/paths_FF.tsv does not exist

Classes
-------

Scan-in pins are the SI pins of scan flops. Port registers are register D pins
whose worst hold path starts at an input port, or at the top at a tile output.
Internal paths start at a register or SRAM of the same level. Clock-gate
enables are ENA and SE of an ICG, SRAM pins are the macros' inputs and tile
input pins are the tile's pins at the top. Two classes were needed beyond
these: the SE pins of scan flops and the output ports. A cell that reaches
several classes is counted once in the first and once under "Mixed".

The table was written by ``scripts/hold_classes.py``. Power is in microwatts
and its share is of the whole level at match_peak. The end pins of a class are
those of its own cells that fall in that class. The skew is the capture clock
arrival (late) minus the launch clock arrival (early, at the launching
register's or macro's clock pin) at FF. It is left out for paths that start at
a port.

vfe_tile

==================  =====  =====  ==========  ============  =============  ==================  ========  ============================
Class               Cells  Mixed  Area (um2)  Leakage (uW)  Int.+sw. (uW)  Share of level (%)  End pins  FF skew, median (range) (ps)
==================  =====  =====  ==========  ============  =============  ==================  ========  ============================
scan-in pins        1435   0      109.80      1.97          77.8           1.11                1410      18.3 (6.8 to 30.0)
port registers      962    0      85.85       1.35          260.5          3.63                465       -
internal paths      143    0      10.45       0.18          1.8            0.03                143       17.8 (15.0 to 23.2)
clock-gate enables  0      0      0.00        0.00          0.0            0.00                0         -
SRAM pins           0      0      0.00        0.00          0.0            0.00                0         -
total               2540   0      206.10      3.50          340.1          4.76                2018
==================  =====  =====  ==========  ============  =============  ==================  ========  ============================

The tile draws 7.219 mW in all at match_peak.

vfe_top

==================  =====  =====  ==========  ============  =============  ==================  ========  ============================
Class               Cells  Mixed  Area (um2)  Leakage (uW)  Int.+sw. (uW)  Share of level (%)  End pins  FF skew, median (range) (ps)
==================  =====  =====  ==========  ============  =============  ==================  ========  ============================
scan-in pins        3750   61     302.94      5.23          255.3          0.89                2004      33.4 (7.1 to 51.4)
port registers      1344   0      111.60      2.07          1.4            0.01                354       128.7 (126.2 to 134.9)
internal paths      917    296    74.31       1.28          19.9           0.07                1255      34.3 (13.1 to 52.5)
clock-gate enables  11     11     0.92        0.02          2.0            0.01                7         -7.8 (-19.3 to 0.6)
SRAM pins           3115   0      250.73      4.56          31.7           0.12                1611      16.6 (-2.1 to 36.6)
tile input pins     1      1      0.10        0.00          0.0            0.00                8         -
scan enable pins    0      0      0.00        0.00          0.0            0.00                0         -
output ports        216    0      17.67       0.30          0.6            0.00                70        38.8 (30.7 to 39.9)
total               9354   369    758.28      13.45         311.1          1.11                5309
==================  =====  =====  ==========  ============  =============  ==================  ========  ============================

The top draws 29.249 mW in all at match_peak, the tiles' models included.

Both levels together hold 11,894 cells in 964.38 um2, which draw 16.95 uW of
leakage and 651.2 uW of internal and switching power.

Findings
--------

Scan-in links account for 56% of the tile's cells and 40% of the top's. None
of the 1,407 tile links and 1,998 top links with a hold cell has its launching
and capturing flop on the same clock leaf buffer. Every one of them crosses
leaves, with a median skew of 18 ps in the tile and 33 ps at the top.

The tile's port registers cost the most power: 962 cells draw 262 uW, 3.6% of
the tile, nearly all of it internal and switching power. Of their 465 end
pins, 256 are reference data registers and 176 column and apron pixel
registers. The worst of their paths::

   Startpoint: ref_data[229] (input port clocked by clk)
   Endpoint: reference_bits[229]$_DFF_P_
     14.28  143.74 v hold3482/Y (BUFx4_ASAP7_75t_L)
             8.74   slack (MET)

At the top, 3,115 cells (33%) sit in front of the SRAMs' inputs, mostly the
write data. The top's port registers are captured 129 ps after the top's clock
reaches the launching tile's clk pin. Note that this figure leaves out the
tile's own insertion delay, which its Liberty model folds into the output arcs.

One top cell (``hold242249``) sits on ``scan_en`` ahead of all 10,404 scan
flop SE pins and the eight tiles' ``scan_en`` pins. It is counted under tile
input pins, the first class it reaches. The repair times this net only because
the flow frees ``scan_en``, which sign-off holds at 0.

Setup-critical nets
-------------------

At the top, 20 hold cells sit on nets whose driver has under 60 ps of setup
slack at SS (72 in the tile). The suppression's ``decide_col[0]`` register
(net ``_07268_``, 22.1 ps at SS) drives four of them, and three of those reach
623 end pins each through the gates behind them. The largest group is six
cells on ``g_stripe[3].held_newer[1]`` (net ``_07695_``, 47.7 ps).

Other inserted cells
--------------------

Only the hold repair's cells serve hold. The logs show 2,316 + 224 cells
inserted at clock and global route in the tile, and 5,453 + 4,956 at the top,
of which 9,354 remain. The routed repair added none: the tile's met setup and
hold on the extracted wires, and the top's hold pass reported
``RSZ-0033 No hold violations found``. Its port, slew and load buffers
(``port_buffer*``, ``slew_buffer*``, ``load_slew*``) serve the port rule and
slew. Some hold chains pass through them, and the script follows such chains.

Not measured
------------

* The shift mode was not timed. The scan-in classes are taken from the
  functional constraints with ``scan_en`` freed, as the flow repairs them.
* Where a hold cell stands before a gate, every end pin of the gate's cone is
  counted, not only the pin that needed the delay. This raises the mixed count
  at the top (296 internal, 61 scan-in).
* Skew is not given for paths that start at a port. For the top's paths that
  start at a tile, it leaves out the tile's own clock tree.
* Power is the sign-off run's, at TT on match_peak. No other corner or
  workload was read.
* The SPEF leaves 25 tile and 279 top drivers unannotated. These are tie cells
  and unused SRAM outputs, and no hold cell is among them.
