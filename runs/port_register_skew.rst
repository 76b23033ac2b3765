Port register skew
==================

The port budgets of ``vfe_top`` count from the mean clock arrival at its
registers: after the tree is built, the SDC names a reference register whose
arrival is nearest that mean at every corner, and every port delay is given
against it. A register that launches an output or captures an input at that
mean sees exactly the budget. This record measures, on the release 1.1
sign-off layout in the functional mode, how far each port register of the
top is clocked from the mean at FF and SS and how many hold cells its port
path holds.

The result-stream outputs (``m_axis_tdata``, ``m_axis_tvalid`` and
``m_axis_tlast``) kept 152 of the 163 output-port hold cells. Their 66
registers are clocked 5.4 to 6.2 ps ahead of the mean at FF and 13.5 to 14.4
ps at SS. The 40 ps of the release record is not that offset. It is the
window of the hold check, the register's early arrival against the
reference register's late arrival, which every register has at the mean too.
Without its hold cells each of these ports still meets hold at FF in sign-off
by 30.1 to 46.0 ps, so the cells are not needed at the registers' own
arrival and balancing the clock alone will not remove them.

Clock figures of sign-off
-------------------------

Sign-off takes the latency of a register as the midpoint of its early and
late arrival of the rising edge, and the mean over every rising-edge register
of the clock (macros and clock gates left out). Release 1.1 reads:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - What it measures
   * - ``clock_latency_ns``
     - 0.4216
     - the largest mean latency over modes and corners (``clk`` at SS)
   * - ``clock_skew_ns``
     - 0.0498
     - the largest spread, latest less earliest register, over modes, corners and clocks
   * - ``port_skew_ns``
     - 0.0308
     - the largest distance from the mean of any register on a port path, over modes, corners and clocks
   * - ``port_skew/func/SS/clk``
     - 14.45 ps
     - the same in the functional mode at SS: ``u_output.m_axis_tdata[25]`` at 407.1 ps against 421.6 ps
   * - ``port_skew/func/FF/clk``
     - 6.58 ps
     - the same at FF, against a mean of 257.65 ps

The 30.8 ps of ``port_skew_ns`` comes from the shift mode at SS
(``u_desc_seq.usable[5]``, 30.8 ps late), and the release record's 14.5 ps
is the functional figure at SS. The limit of each item is 5% of the period or
30 ps, whichever is larger (44.4 ps for ``clk``).

The hold check at an output port launches at the register's early arrival
(cells and wires derated by 0.95) and captures at the reference register's
late arrival (derated by 1.05) with 8 ps of hold uncertainty. Late and
early arrival of one register lie 33.5 to 33.7 ps apart at FF for the result
stream, so the window is about 34 ps for a register exactly at the mean, plus
its own offset. The hold-class count of release 1.1 prints exactly this
window, launch 232.6 ps against capture 272.0 ps at FF, 36.5 to 39.7 ps over
the output ports.

Arrivals and hold cells
-----------------------

Offsets are the midpoint latency less the mean of the clock (257.65 ps for
``clk`` and 44.87 ps for ``reg_clk`` at FF, 421.58 ps and 77.11 ps at SS).
Hold slack is that of the worst path between the port and the register at
FF. The slack without hold cells subtracts the delay of the hold cells on
that path. The last column is the worst hold slack at FF into the
registers' own inputs, which limits how far their clock can move later.

.. list-table::
   :header-rows: 1

   * - Port registers
     - Count
     - Offset at FF (ps)
     - Offset at SS (ps)
     - Hold cells
     - Hold at FF (ps)
     - Hold without cells (ps)
     - Setup at SS (ps)
     - Hold into the register (ps)
   * - ``m_axis_tdata``, ``tvalid``, ``tlast``
     - 66
     - -6.2 to -5.4
     - -14.4 to -13.5
     - 152 (2 on 50, 3 on 14, 5 on 2)
     - +72.4 to +94.9
     - +30.1 to +46.0
     - +173.3
     - +12.7
   * - ``s_axis_tready``
     - 1
     - -3.9
     - -6.2
     - 0
     - +67.8
     - +67.8
     - +294.8
     - +15.0
   * - ``m_axis_tready`` (input)
     - 4
     - -1.7 to -1.4
     - -2.0 to -1.8
     - 0
     - +40.6 to +49.3
     - +40.6 to +49.3
     - +97.7
     - +18.4
   * - ``s_axis_*`` (inputs)
     - 67
     - -4.6 to +0.6
     - -6.9 to +2.2
     - 134
     - +8.3 to +27.9
     - -27.1 to -3.2
     - +215.9
     - +8.3
   * - ``reg_*`` outputs (``reg_clk``)
     - 34
     - -0.4 to +0.7
     - -0.3 to +0.7
     - 0
     - +34.9 to +53.1
     - +34.9 to +53.1
     - +2,834.9
     - +18.0
   * - ``reg_*`` inputs (``reg_clk``)
     - 43
     - -0.8 to +0.8
     - -0.9 to +0.5
     - 45
     - +11.3 to +22.9
     - +0.8 to +15.3
     - +2,833.3
     - +8.0
   * - ``scan_in`` (core chains)
     - 6
     - -6.6 to +2.9
     - -14.2 to +9.7
     - 11
     - +13.9 to +30.3
     - -31.3 to -4.1
     - +201.4
     - +13.9
   * - ``scan_out`` (core chains)
     - 6
     - -5.8 to +1.0
     - -14.0 to +0.5
     - 11
     - +39.2 to +91.1
     - +23.7 to +79.3
     - +248.3
     - +9.8

The worst result-stream ports without their cells are ``m_axis_tdata[63]``,
``[56]``, ``[43]`` and ``[61]`` (3 cells, about 59 ps of cell delay each,
+30.1 to +31.2 ps without them). The pixel inputs and the core scan inputs
are the port paths whose hold cells are needed: without them they miss by
up to 27.1 and 31.3 ps.

The 66 result-stream registers are the only loads of six BUFx4 leaves
(``clkbuf_leaf_0__14165_`` to ``clkbuf_leaf_5__14165_``, 10 to 12 registers
each), all fed by the gate ``u_output.u_output_gate.u_icg`` (ICGx5, SLVT).
``u_input.s_axis_tready$_SDFF_PP0_`` hangs on ``clknet_leaf_91_clk``, a
BUFx12f leaf with 22 other sinks.

Balancing proposal
------------------

To bring the result stream to the mean, add one buffer level between the
gate and its six leaves, after the tree is built and before hold repair.
Because the branch holds nothing else, no other register moves:

::

   set gate_net [get_nets -of_objects [get_pins u_output.u_output_gate.u_icg/GCLK]]
   set leaves {}
   foreach index {0 1 2 3 4 5} { lappend leaves [get_pins clkbuf_leaf_${index}__14165_/A] }
   insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $gate_net -load_pins $leaves \
       -buffer_name clock_balance_result -net_name clock_balance_result
   set_dont_touch [get_cells clock_balance_result]
   estimate_parasitics -placement
   report_clock_latency

The stage must add 5.4 to 6.2 ps at FF and 13.5 to 14.4 ps at SS. It must
add less than 12.7 ps at FF, the hold slack into these registers' own inputs,
less the repair's 1 ps, and setup at the ports leaves 173 ps at SS. If one
BUFx4 adds more than that, the six leaves can instead move under a later
free net of the tree, as the flow already does for the SRAM clock buffers.
For ``s_axis_tready``, which needs 3.9 ps at FF and 6.2 ps at SS and has 15.0
ps into its inputs:

::

   insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net clknet_leaf_91_clk \
       -load_pins [get_pins {u_input.s_axis_tready$_SDFF_PP0_/CLK}]

At the mean these ports gain their 5 to 6 ps of hold at FF. By the sign-off
timing they need no hold cells even without it, so the 152 cells must also be
kept out at hold repair: either repair with the tree's arrivals on extracted
wires only, or remove the hold cells of the result stream where the port meets
hold without them. Where the repair stage saw these paths miss was not
traced.

How it was measured
-------------------

``scripts/port_register_skew.tcl`` loads the sign-off layout, the SPEF and
libraries of one corner (with sign-off's own copies of the sequential ones), and the functional SDC from the
repository root with the tree built. It writes one line per port and register
pair. You can run it from the repository root:

::

   PORT_SKEW_RUN=REL11/signoff/vfe_top \
   PORT_SKEW_CORNER=FF PORT_SKEW_OUT=ports_FF.tsv VFE_GRADE=1125 \
       openroad -no_init -exit scripts/port_register_skew.tcl

Each corner takes about 9 minutes. The script reproduces sign-off's means
(257.65 ps at FF) and finds 227 pairs. The sign-off timing tables of the same run give the same
result-stream offsets (-6.2 to -3.9 ps at FF with ``s_axis_tready``) and
output hold slacks (+67.8 to +94.9 ps).

Not measured
------------

- The delay that one BUFx4 adds on the gate's net. No buffer was inserted and
  no layout was changed.
- The same table on the release 1.0 layout.
- Why the repair stage added the result stream's hold cells. The flow's
  repair sessions were not replayed.
- The shift mode, in which ``port_skew_ns`` reaches 30.8 ps.
- The hold-cell delay is read from the earliest arrivals at each cell's pins,
  which can belong to another path than the worst one through the cell.
