Release 1.1
===========

Release 1.1 is commit ``c9611ff``. It has the RTL, the testbench and the
outline of release 1.0 (commit ``7407b01``) and cuts the cells that hold
repair adds, at their causes. Everything below was run in one fresh clone of
that commit, beside the lock, with an empty ``build/``, on 15 cores, in this
order: ``make signoff`` with ``SIGNOFF_ARGS=--record``, so that the sign-off
command wrote the new layouts' figures to ``runs/signoff.csv``; then
``signoff run --release`` on each level, side by side (``make signoff-tile``
and ``make signoff-top`` with ``SIGNOFF_ARGS=--release``); then ``make
handoff``. CI (``.ci/run``) passed 9 of 9 on another clean clone of the same
commit, with an empty ``HOME``, in 32 minutes beside these runs.

.. list-table::
   :header-rows: 1

   * - Command
     - Started
     - Wall time
     - Result
   * - ``make signoff`` (``SIGNOFF_ARGS=--record``)
     - 22:45:47
     - 71 min 38 s
     - PASS: both levels SIGNOFF PASS, every own check passed
   * - ``make handoff``
     - 01:03:05
     - 6 min 3 s
     - PASS: every view of both levels, 8 slacks within 0.1 ps of sign-off, 0 problems
   * - ``signoff run signoff/vfe_tile.toml --release``
     - 23:59:59
     - 24 min 60 s
     - ``SIGNOFF PASS vfe_tile: 28 passed``
   * - ``signoff run signoff/vfe_top.toml --release``
     - 00:00:02
     - 61 min 15 s
     - ``SIGNOFF PASS vfe_top: 30 passed``

The recorded figures differ from the committed ``runs/signoff.csv`` of
``c9611ff`` only in the top's lines, which that commit still held from
release 1.0; the commit after the release takes them over. ``record`` is not
judged in a run that writes the record, and it passed in both ``--release``
runs against the figures that ``make signoff`` wrote.

The hand-off SDC of each mode, timed alone with the hand-off netlist and
SPEF, against sign-off (ps)::

   vfe_tile  func   setup  SS      56.95        34.25        57.04        -0.09                met
   vfe_tile  func   hold   FF      1.55         0.15         1.55         -0.00                met
   vfe_top   func   setup  SS      38.36        33.83        38.36        +0.00                met
   vfe_top   func   hold   FF      5.83         3.69         5.83         -0.00                met
   handoff: PASS, 8 slacks, 0 problems

A first release run, of commit ``9c34627``, failed the top's ``electrical``
check:

::

   FAIL  electrical   12 of 13 items passed, 1567 s
           fail port_buffers: 24 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 19 more

Hold repair of release 1.0 had put hold buffers on the 24 scan outputs that
the tiles drive straight, and these served as port buffers. Once hold repair
padded only what missed, they had none. The repair stage now gives each of them
a buffer (commit ``c9611ff``), and a check of ``electrical`` and ``slack`` on
that layout passed before the run above.

What changed
------------

The RTL, the testbench and the outline are those of release 1.0. The layout
flow and the tile's constraints changed, each at a cause that the breakdown of
the 1.0 hold cells (``hold_buffers_1.0``) showed:

- Scan-in links held 1,435 of the tile's hold cells and 3,750 of the top's,
  and every one of those links crossed from one clock leaf to another. Once
  the tree is built, each chain is now ordered again by clock leaf, keeping its
  flops, length and ends. Links between leaves fell from 2,503 to 285 in the
  tile and from 4,578 to 643 at the top in the release layouts.
- The tile's port registers held 962 cells, because every tile input had a
  minimum delay of 0 ps. The minimum input delays now come from what the
  routed top delivers at FF, less 10 ps (``tile_input_arrivals``), in both
  modes.
- The SRAM inputs held 3,115 of the top's cells for the macros' 50 ps of
  input hold. Their clocks now come 30 ps ahead of the registers' mean
  arrival instead of 20 ps. A lead of 50 ps left even fewer, but a late
  control register then missed the macros' address setup.
- Hold repair used buffers, padded every end that met its margin narrowly
  (6 ps in the tile, 5 ps at the top) and did so again at each stage, and it
  could delay a net that also fed the top's worst setup path. It now uses the
  kit's delay cells, keeps 1 ps (8 ps in the top's repair on extracted
  wires), pads only the ends that miss, and leaves 30 ps of setup slack on any
  path it delays, with a second pass of buffers for what the delay cells cannot
  drive. At the top it runs ahead of setup repair on the global routes, and
  setup repair there sizes only the cells of failing paths.


``make signoff``
----------------

::

   signoff_all: summary after 71 minutes
     tile_signoff: SIGNOFF PASS vfe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
     top_signoff: SIGNOFF PASS vfe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     tile_layout: pass
     top_layout: pass
     scan_shift: pass, last line: scan: vfe_top: all as expected
     four_state: pass, last line: four-state: 5 of 5 runs as expected
     targets: pass, last line: check-targets-faults: 29 faults, each failed its item
     formal_mutants: pass, last line: formal: 0 unexpected results
     flat_timing: pass, last line: flat_timing: PASS
     ir_drop: pass, last line: ir_report: PASS
   signoff_all: PASS; logs in build/signoff_all

The drop of both levels at 1.25 times the new peak, with the maps renewed in
``runs/`` (``ir_vfe_tile_*.png``, ``ir_vfe_top_*.png``)::

   ir_report: vfe_top: power 148.891 mW on test=match_peak, mode func, corner TT, 7667.44 to 9507.37 ns
   ir_report: vfe_top: each vfe_tile counts with the 6.85 mW of its own run
   ir_report: PASS VDD at 1.25 x peak: vfe_tile 0.528 + vfe_top 1.400 = 1.928% (at most 3%)
   ir_report: PASS VSS at 1.25 x peak: vfe_tile 0.555 + vfe_top 1.334 = 1.889% (at most 3%)

Flat timing of the top with its eight tiles::

   flat_timing: SS setup: WNS 38.36 ps, TNS 0.00 ps, sign-off 38.36 ps, flat minus sign-off -0.00 ps
   flat_timing: FF hold: WNS 1.55 ps, TNS 0.00 ps, sign-off 5.83 ps, flat minus sign-off -4.28 ps
   flat_timing: FF hold inside a block: flat 1.55 ps, block alone 1.55 ps, difference +0.00 ps
   flat_timing: FF hold vfe_top into a block: 3617 endpoints, worst 27.87 ps (u_ref_bcast.query_load[7]$_SDFF_PP0_/QN to u_tile7/query_strobe$_SDFF_PP0_/D), 0 failing, TNS 0.00 ps

The flat FF hold of +1.55 ps is the tile's own worst path, read alike inside
the top. The top's paths into the tiles meet hold at FF with 27.9 ps to
spare, so the top delivers the tile's new minimum input delays.

Results against release 1.0
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Tile setup at SS, hold at FF (ps)
     - +51.3, +6.5
     - +57.0, +1.6
   * - Top setup at SS, hold at FF (ps)
     - +45.9, +6.0
     - +38.4, +5.8
   * - Flat setup at SS, hold at FF (ps)
     - +45.9, +6.0
     - +38.4, +1.6
   * - Top setup at SS in the shift mode (ps)
     - +682.2
     - +667.1
   * - Tile power on ``match_peak`` at TT (mW): total, leakage, internal and switching
     - 7.219, 0.035, 7.183
     - 6.850, 0.031, 6.819
   * - Top power (mW): total with tiles and SRAMs, macros, own cells
     - 151.0, 128.1, 22.86
     - 148.9, 125.2, 23.70
   * - Top's own cells (mW): leakage, internal and switching
     - 0.21, 22.65
     - 0.20, 23.50
   * - Hold-repair cells: tile, top, block
     - 2,540, 9,354, 29,674
     - 199, 1,526, 3,118
   * - Placed cells: tile, top
     - 20,350, 50,642
     - 18,039, 43,821
   * - Cell area (um2): tile, top
     - 3,447.9, 8,708.4
     - 3,254.6, 8,258.8
   * - SLVT share: tile, top
     - 0.4%, 9.5%
     - 0.3%, 8.9%
   * - Port skew at SS: tile, top in the functional mode, top in the shift mode (ps)
     - 12.9, 16.3, 22.7
     - 5.6, 14.5, 30.8
   * - Drop at 1.25 times peak, VDD (tile + top)
     - 0.533% + 1.664% = 2.197%
     - 0.528% + 1.400% = 1.928%
   * - Drop at 1.25 times peak, VSS (tile + top)
     - 0.559% + 1.318% = 1.878%
     - 0.555% + 1.334% = 1.889%
   * - Mutants caught: tile, top
     - 29 of 30 (28 of 30 in a clean run), 29 of 30
     - 28 of 30, 29 of 30

The top's own cells draw 0.84 mW more than in release 1.0: its hold cells went
from 0.32 mW to 0.01 mW, but sign-off's clock power of the top rose from 5.31
to 6.22 mW on the new tree (975 tree buffers against 1,194), which was not
traced further. The block still draws 2.1 mW less, from the tiles.

Hold-repair cells by class
--------------------------

Counted by ``make hold-classes`` on the release run's layouts and power run,
as ``hold_buffers_1.0`` counted release 1.0. The block counts the tile eight
times.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile, 1.0
     - Tile, 1.1
     - Top, 1.0
     - Top, 1.1
     - Block, 1.0
     - Block, 1.1
   * - Scan-in pins
     - 1,435
     - 20
     - 3,750
     - 239
     - 15,230
     - 399
   * - Port registers
     - 962
     - 179
     - 1,344
     - 298
     - 9,040
     - 1,730
   * - Internal paths
     - 143
     - 0
     - 917
     - 428
     - 2,061
     - 428
   * - Clock-gate enables
     - 0
     - 0
     - 11
     - 4
     - 11
     - 4
   * - SRAM pins
     - 0
     - 0
     - 3,115
     - 393
     - 3,115
     - 393
   * - Tile input pins
     - 0
     - 0
     - 1
     - 0
     - 1
     - 0
   * - Scan enable
     - 0
     - 0
     - 0
     - 1
     - 0
     - 1
   * - Output ports
     - 0
     - 0
     - 216
     - 163
     - 216
     - 163
   * - Total
     - 2,540
     - 199
     - 9,354
     - 1,526
     - 29,674
     - 3,118
   * - Cell area (um2)
     - 206.1
     - 16.9
     - 758.3
     - 121.1
     - 2,407
     - 256
   * - Power on ``match_peak`` (uW)
     - 343.6
     - 0.3
     - 324.6
     - 14.2
     - 3,073
     - 16

Every scan link that still has a hold cell has exactly one, at its SI pin, and
every one of them crosses clock leaves (17 in the tile, 206 at the top). At the
top, 8 hold cells sit on nets whose driver has under 60 ps of setup at SS (20
in release 1.0), and in the tile 4 (72).

What was not met or not run
---------------------------

- The top's setup at SS is +38.4 ps, below release 1.0's +45.9 ps, and the
  flat setup with it. Three layouts missed that target: this one, one with the
  SRAMs clocked 50 ps ahead (the macros' address setup failed by 15 ps on
  global routes), and one that kept 60 ps of setup in hold repair (hold at
  the result-stream ports failed by 23 ps). The worst path is again in the
  suppression (``centre_mid[2]`` to a stripe's ``result_feature``): delay
  cells sit on its launch net ahead of the fan-out, put there on global
  routes while the path still had the 30 ps of setup that hold repair keeps.
- The output-port class fell by a quarter (216 to 163 cells), not by half. The
  top's result-stream port registers are clocked up to 40 ps before the mean
  that the port budgets count from.
- The top's own cells draw 0.84 mW more than in release 1.0, from the clock
  tree (see above).
- The tile's mutant count is 28 of 30, the figure of a clean run
  (``tile_mutants``). The tile's survivors are answered by a unit bench and a
  formal run, which the sign-off command does not count.
- Not run, as in release 1.0: dynamic drop, electromigration, crosstalk, the
  SRAMs' own layouts, and the DRC windows that the sign-off deck does not draw.
