Top clock power
===============

Sign-off prices the clock power of ``vfe_top`` as the power of every cell
whose output carries a clock: the tree buffers and the 124 clock gates (ICG),
each with the switching power of the net it drives. On ``match_peak`` at TT it
rose from 5.31 mW in release 1.0 to 6.22 mW in release 1.1, while the tree
buffers fell from 1,194 to 975. The rise comes from where the tree puts its
buffers against the clock gates, not from wire: in release 1.1 the gates sit
two to three levels deeper, so 324 fewer buffers hang below them, where the
clock runs at an eighth of its rate, and 105 more stand above them, where it
runs at full rate, mostly as BUFx12f and BUFx8.

The release 1.0 side was measured on the rehearsal layout of commit
``7c10b45``, built from a fresh clone for the release 1.0 rehearsal. It differs from ``7407b01`` only in unit
benches, the hand-off and a library folder that defaults to the kit's, and its
sign-off figures equal those of release 1.0 (clock power 5.3144 mW, 50,642
placed cells, hold +6.04 ps). Release 1.1 is the release run's own sign-off
layout, from the fresh clone of ``c9611ff``.

Buffers and gates
-----------------

Counted and priced per cell with the sign-off layout, TT parasitics, its port
loads and its simulated activity, as the power check does. The sums give
5.314 and 6.218 mW, the figures of both reports.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count, 1.0
     - Count, 1.1
     - Power, 1.0 (mW)
     - Power, 1.1 (mW)
     - Per cell, 1.0 (uW)
     - Per cell, 1.1 (uW)
   * - BUFx12f
     - 587
     - 594
     - 3.045
     - 3.983
     - 5.19
     - 6.70
   * - BUFx8
     - 282
     - 232
     - 1.205
     - 1.642
     - 4.27
     - 7.08
   * - BUFx4
     - 325
     - 149
     - 0.942
     - 0.459
     - 2.90
     - 3.08
   * - ICG, all sizes
     - 124
     - 124
     - 0.122
     - 0.135
     - 0.99
     - 1.09
   * - Total
     - 1,318
     - 1,099
     - 5.314
     - 6.218
     -
     -

Internal power rose from 2.63 to 3.37 mW and switching power from 2.67 to
2.84 mW. The clock tree builder made 1,155 buffers for ``clk`` in 1.0 and 944
in 1.1 (875 and 594 leaf buffers), 15 and 7 for ``reg_clk``, and the flow
adds 24 SRAM clock buffers in both, so every count above is born in
``clock_tree_synthesis`` and no later repair changed the tree.

Net classes
-----------

Every net of the trees of ``clk`` and ``reg_clk`` falls into exactly one
class. A trunk net has no clock gate above it and drives only buffers and
gates. A leaf net has no gate above it and drives registers. Gated nets lie
below a clock gate. The SRAM branches are the nets of the flow's
``clock_buffer_*`` cells and the gate outputs below them, and the tile nets
drive the tiles' clock pins. Power is that of the net's driver, and the
activity is the capacitance-weighted toggle rate of the class.

.. list-table::
   :header-rows: 1

   * - Class
     - Nets, 1.0 / 1.1
     - Wire (um)
     - Wire cap (fF)
     - Pin cap (fF)
     - Toggles (per ns)
     - Power, 1.0 (mW)
     - Power, 1.1 (mW)
   * - Trunk
     - 189 / 384
     - 7,699 / 7,290
     - 1,036 / 991
     - 953 / 1,323
     - 2.20 / 2.23
     - 2.181
     - 3.112
   * - Leaf
     - 288 / 198
     - 3,757 / 3,629
     - 511 / 495
     - 1,320 / 1,316
     - 2.19 / 2.19
     - 1.921
     - 2.003
   * - Gated
     - 781 / 457
     - 16,403 / 15,584
     - 2,401 / 2,375
     - 5,395 / 5,010
     - 0.28 / 0.28
     - 0.982
     - 0.869
   * - SRAM branches
     - 56 / 56
     - 94 / 116
     - 12 / 18
     - 873 / 873
     -
     - 0.184
     - 0.182
   * - Tile clock pins
     - 4 / 4
     - 52 / 52
     - 6 / 6
     - 39 / 45
     -
     - 0.047
     - 0.053

The trunk carries the whole rise (+0.93 mW of +0.90 mW), the leaves add
0.08 mW and the gated branches give back 0.11 mW. Clock wire fell from
28,043 um to 26,708 um and its capacitance from 3.97 to 3.89 pF, and the
pin capacitance of the trees stayed at 8.57 to 8.59 pF. What moved is 325 fF
of buffer input capacitance, from gated nets that toggle 0.28 times a
nanosecond into trunk nets that toggle 2.23 times.

The leaves drive more registers each (mean fan-out 8.9 to 12.9, largest 27
to 29), and with stronger cells: the leaf drivers were 174 BUFx4, 62 BUFx8
and 52 BUFx12f in 1.0 and are 4, 89 and 105 in 1.1. Below the gates the
tree holds 365 buffers (286, 53 and 26) against 689 (385, 161 and 143).

Clock gates
-----------

Both layouts hold the same 124 gates, with a different mix of sizes (23
ICGx8DC of the SLVT flavour in 1.1 against 3). Their depth from the ``clk``
port moved down the tree:

.. list-table::
   :header-rows: 1

   * - Layout
     - Gate depth (levels: gates)
   * - Release 1.0
     - 8: 1, 9: 12, 10: 40, 11: 43, 12: 28
   * - Release 1.1
     - 10: 5, 11: 17, 12: 33, 13: 38, 14: 15, 15: 16

The builder's log reads the same (``clk reaches a clock gate or divider 185.3
ps before its last register`` in 1.0, 158.9 ps in 1.1), so each gate's own
branch is shorter and the buffering that its registers need stands above the
gate.

Nets with the largest change
----------------------------

Clock nets keep their builder-made names between the two trees, and 805 of
them exist in both. Those whose power rose most are trunk and leaf nets whose
driver went from BUFx4 or BUFx8 to BUFx12f with more sinks and wire:

::

   clknet_8_3__f_clk      trunk  BUFx8  -> BUFx12f  sinks 1/4   wire 0.0/19.7 fF   5.00 -> 21.98 uW
   clknet_leaf_93_clk     leaf   BUFx4  -> BUFx12f  sinks 4/29  wire 2.2/9.0 fF    4.54 -> 19.61 uW
   clknet_10_1_0_clk      trunk  BUFx4  -> BUFx12f  sinks 1/2   wire 0.0/18.5 fF   3.64 -> 17.60 uW
   clknet_leaf_91_clk     leaf   BUFx4  -> BUFx12f  sinks 7/23  wire 2.1/8.4 fF    5.39 -> 18.21 uW
   clknet_leaf_62_clk     leaf   BUFx4  -> BUFx12f  sinks 5/10  wire 0.8/12.5 fF   4.14 -> 16.60 uW
   clknet_leaf_4__14169_  gated  BUFx8  -> BUFx12f  sinks 15/28 wire 1.7/12.5 fF  10.43 -> 22.67 uW

The same name does not mean the same registers in two trees, so this list
shows the pattern and gives no sum.

Cause and fix
-------------

The flow's tree settings are the same in both releases (BUFx12f root, BUFx4
to BUFx12f, 20 ps skew bound, wires priced on M5). The placed top that the
builder starts from is not: the synthesized netlist and the placement of
the top differ between the two builds (51,305 against 49,636 components in
``5_place``), and on the 1.1 placement the builder balanced the tree with the gates deeper
and fewer, stronger buffers. The power rise follows from that placement of
the gates, so a fix must keep the gates high in the tree. Ways to try are to
cluster each gate's registers before the tree is built, so that the builder
buffers below the gate, or to give the builder a smaller buffer list for the
leaves. Neither was tried.

How it was measured
-------------------

You can rerun the measurement on any two sign-off runs of the top, here
``REL10`` and ``REL11`` for the build folders of the two fresh clones:

::

   python3 scripts/clock_power.py \
       REL10/signoff/vfe_top \
       REL11/signoff/vfe_top --work WORK

``scripts/clock_power.tcl`` walks both trees in OpenROAD from the clock
ports and writes one line per net (class, depth, driver, sinks by kind, wire
and pin capacitance, toggle rate, power). The driver adds the routed wire
length from the database and prints the tables above. Each layout takes
about 6 minutes, most of it reading the SPEF.

Not measured
------------

- Why the builder chose deeper gates on the 1.1 placement: no tree was
  rebuilt, and no build of the 1.1 placement with the 1.0 settings or the
  reverse was run.
- Clock power at SS and FF, and on any workload other than ``match_peak``.
- Where each gate sits against its registers in the plane. Only the depth
  of each gate in the tree was read.
- The power of the registers' own clock pins, which sign-off counts as
  sequential power and not clock power.
