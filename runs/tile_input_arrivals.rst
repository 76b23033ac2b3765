Earliest arrival at the tile inputs
===================================

Release 1.0 gave every tile input a minimum delay of 0 ps from the tile's mean
clock arrival, although the top launches each of them from a register over 100
to 450 um of wire. The port registers of the tile then took 962 of its 2,540
hold cells (``hold_buffers_1.0``). This record measures what the routed top
delivers instead, for the minimum input delays of the specification's tile
port budgets.

What was run
------------

The flat timing script now also writes, for each tile instance, the mean clock
arrival of its registers (midway between early and late, as the port budgets
count it) and the earliest arrival at the loads of each tile input. The run
read the release 1.0 layouts of both levels with their sign-off parasitics at
FF, one corner in the session::

   python3 scripts/flat_timing.py OUT build/signoff/vfe_top --top vfe_top \
     --block vfe_tile=build/signoff/vfe_tile --sdc constraints/vfe_top_func.sdc \
     --corners FF --threads 6

with the build of the release layouts (DEF SHA-256 ``454725000809`` and
``e6bc494cd462``). It matched the top's sign-off again, with hold at FF
``flat: FF hold worst 6.04 ps, total 0.00 ps``.

Results
-------

The mean clock arrival of each tile's 5,056 registers lies between 245.3 and
249.4 ps after the top's clock pin. Each of 3,656 tile inputs has an arrival.
The other 56 are the whole ``apron_pixels`` bus of ``u_tile0``, whose stripe
has no western neighbour, so the top ties it low. The earliest arrival of each port over its bits and
the eight tiles, against that tile's mean:

.. list-table::
   :header-rows: 1

   * - Port
     - Bits
     - Earliest (ps)
     - Where
     - Median (ps)
   * - ``col_valid``
     - 8
     - 14.1
     - ``u_tile4``
     - 20.6
   * - ``desc_start``
     - 8
     - 15.5
     - ``u_tile2``
     - 75.9
   * - ``col_row_start``
     - 8
     - 16.6
     - ``u_tile6``
     - 20.6
   * - ``col_pixels``
     - 960
     - 22.3
     - ``u_tile4``, bit 82
     - 60.7
   * - ``apron_pixels``
     - 392 (seven tiles)
     - 23.8
     - ``u_tile5``, bit 18
     - 60.8
   * - ``ref_index``
     - 88
     - 45.2
     - ``u_tile6``, bit 6
     - 120.9
   * - ``match_clear``
     - 8
     - 53.1
     - ``u_tile6``
     - 104.8
   * - ``query_load``
     - 8
     - 53.7
     - ``u_tile7``
     - 80.5
   * - ``ref_data``
     - 2,048
     - 66.1
     - ``u_tile4``, bit 54
     - 131.6
   * - ``ref_valid``
     - 8
     - 69.4
     - ``u_tile2``
     - 98.5
   * - ``corner_threshold``
     - 64
     - 76.3
     - ``u_tile6``, bit 5
     - 121.7
   * - ``query_unit``
     - 16
     - 92.5
     - ``u_tile6``, bit 0
     - 157.1
   * - ``mode_corner``
     - 8
     - 101.4
     - ``u_tile6``
     - 161.4
   * - ``mode_descriptor``
     - 8
     - 111.4
     - ``u_tile7``
     - 205.7
   * - ``mode_matching``
     - 8
     - 118.3
     - ``u_tile7``
     - 170.8
   * - ``result_select``
     - 16
     - 142.5
     - ``u_tile6``, bit 0
     - 182.9

The specification takes 10 ps off each earliest figure, for the changes that
the next layouts of the top bring, and rounds down to 5 ps. That gives the
minimum input delays of both modes in the tile's constraints and the tile's
port budgets under sign-off. ``rst_n``, ``scan_en``, ``test_mode`` and
``scan_in`` keep 0 ps.

Not measured
------------

The figures hold for the release 1.0 top. A top laid out again can deliver
less, which only flat hold timing at FF of the new layouts shows; ``make
signoff`` runs it. The SS and TT corners were not read for this, since hold at
FF binds.
