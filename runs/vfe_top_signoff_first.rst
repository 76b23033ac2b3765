First top sign-off
==================

The top was built again from synthesis (``make final-top``) on the RTL with
the register bridge fix, against the tile's views of its passing sign-off run,
with the score-line macros 2.16 um apart and the tiles' scan ports on a second
cycle in the functional mode. It went to GDS in 8 minutes 11 s on six threads,
and its detailed route closed with no marker. The repair stage then buffered
82 ports, repaired the ``test_mode`` net and split 13 long wires of the
reference select that missed their slew limit. ``signoff run
signoff/vfe_top.toml`` took 39 minutes 35 s:

::

   SIGNOFF FAIL vfe_top (not signed off): 26 passed; failed: crossings, ir, drc, record; not applicable: frozen, antenna, rebuilt, faults

Every timing, electrical, clock, constraint, placement, routing, grid, LVS,
power, levels and function check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - Setup WNS, func, SS / TT / FF (ps)
     - +53.8 / +155.5 / +204.4
   * - Hold WNS, func, SS / TT / FF (ps)
     - +12.1 / +5.3 / +2.9
   * - Setup WNS, shift, SS (ps)
     - +548.9
   * - Clock latency of ``clk`` at SS (ps)
     - 426.9
   * - Clock skew, port skew (ps)
     - 59.8, 31.6
   * - Router markers
     - 0
   * - Placed cells, synthesized cells
     - 50,900, 29,573
   * - Power at the matching peak (mW)
     - 245.2, of it 222.0 in macros
   * - Static drop VDD, VSS
     - 3.60% (25.2 mV), 4.78% (33.5 mV)
   * - DRC markers (255 of 1,271 windows)
     - 184

Failed items
------------

``crossings:reset/rst_n``. Synthesis maps the test bypass of ``u_reset_sync``
(``test_mode ? rst_n : synchronized``) to an AO222 whose third term, the
synchronized reset with the inverted pin, keeps a path from ``rst_n`` into the
core with ``test_mode`` low. The check finds the pin at core flip-flops and at
the enable of ``u_output.u_output_gate``, 1,076 faults in all. The bypass needs
a mux of its own that synthesis keeps.

``ir:drop/VDD`` and ``ir:drop/VSS``. The drop is worst beside the queue macros
in the east column, as in the flow's own estimate, but the power is twice the
plan: 245.2 mW, of which the macros draw 222.0 mW. The tiles count with their
own run's 7.219 mW each (57.8 mW), so the 24 SRAMs count 164.2 mW where the
specification states 64 mW.

::

   fail drop/VDD: 3.6043 % (at most 1.9), 25.2 mV at clock_buffer_u_feature_path_g_queue_4_u_queue_u_entries_u_macro (389.178, 216.81)
   fail drop/VSS: 4.7843 % (at most 1.9), 33.5 mV at clock_buffer_u_feature_path_g_queue_5_u_queue_u_entries_u_macro (389.826, 183.06)

``drc:rule/M7.W.2`` and ``drc:rule/M9.W.5``. The grid breaks the deck's
greatest widths: the 1.2 um M7 straps over the SRAMs (M7 at most 0.64 um), and
the 5 um M9 straps, 8 um stubs and 16 um bump pads (M9 at most 2 um):

::

   fail rule/M7.W.2: 128 of 'Max. horizontal width of M7 : 640nm' at (212.50, 43.03) in vfe_top, (214.19, 44.08) in vfe_top, (274.44, 44.08) in vfe_top and 125 more
   fail rule/M9.W.5: 56 of 'Max. width of M9 : 2000nm' at (47.19, 153.16) in vfe_top, (191.69, 153.16) in vfe_top, (209.69, 156.16) in vfe_top and 53 more

The deck ran on a fifth of the die, so the full counts are higher. The grid
needs 0.544 um M7 straps over the SRAMs at half their pitch, and M9 straps,
stubs and pads drawn as fingers of 2 um at most. Narrower M9 raises the drop,
so the grid and the macro power have to be settled together.

``record``. ``runs/signoff.csv`` had no rows for the top; a run with
``--record`` writes them.

The reference select (one AND-OR stage from the eight line-buffer output
registers into ``u_ref_bcast.ref_data``) meets timing: on the flow's
extraction its worst path, from ``u_ref_bcast.read_index[13]`` through eight
buffers of the select, an OA332 term and 130 um of wire to
``u_ref_bcast.ref_data[41]``, has +104.9 ps at SS.

Not checked: the drop at 1.25 times the measured power, the DRC windows that
the deck left out, and flat timing of this layout with its tiles.
