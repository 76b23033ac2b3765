Release 1.2
===========

Release 1.2 is commit ``bb04171``. It has the RTL, the testbench and the
outline of release 1.0 (commit ``7407b01``) and builds the block in two speed
grades: the 1,125 MHz grade of releases 1.0 and 1.1 (levels ``vfe_tile`` and
``vfe_top``) and a 1,200 MHz grade (``vfe_tile_1200`` and ``vfe_top_1200``),
whose top drops into the same place. Everything below was run on 2026-12-22
in one fresh clone, beside the lock, with an empty ``build/``, on 15 cores.
The clone was made at commit ``f3ef7ea``, where ``make signoff`` and ``make
GRADE=1200 signoff`` ran side by side with ``SIGNOFF_ARGS=--record``, so that
the sign-off command wrote each level's figures to ``runs/signoff.csv``. The
hand-off runs then failed or came more than 0.1 ps from sign-off (below), the
hand-off rules were mended in seven commits, and the clone was moved forward
to each of them. Those commits change only ``tools/handoff.mk``,
``tools/README.rst``, ``flow/common/handoff_*.tcl`` and
``scripts/handoff.py``, which no layout step and no sign-off run reads; make
rebuilt no layout. ``signoff run --release`` on the two tops ran at
``dd7b193``, on the two tiles at ``bb04171``, each into a folder of its own
(``build/release/LEVEL``), and the final ``make handoff`` of each grade at
``bb04171``. A first release run of commit ``f3ef7ea``, in the session before,
gave the same verdicts in both ``make signoff`` runs and in the two tiles'
``--release`` runs; of its figures, the 1,200 MHz top's setup read +36.04 ps
and its flat setup +43.8 ps, against +36.03 and +42.3 ps here, so that top's
route was not exactly the same. Its results were lost with that machine, and
the top levels' ``--release`` verdicts of that run were never read. CI (``.ci/run``) passed 11 of 11 steps on another clean
clone of commit ``e543202`` (this record's first commit, which changes only
documents and run records after ``bb04171``), with an empty ``HOME``, in
13 min 42 s, started at 17:27:52 after the release runs.

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Started
     - Wall time
     - Result
   * - ``make signoff`` (``SIGNOFF_ARGS=--record``)
     - ``f3ef7ea``
     - 15:24:53
     - 44 min 48 s
     - PASS: ``vfe_tile`` SIGNOFF PASS (27 passed), ``vfe_top`` SIGNOFF PASS (29 passed), every own check passed
   * - ``make GRADE=1200 signoff`` (``SIGNOFF_ARGS=--record``)
     - ``f3ef7ea``
     - 15:25:13
     - 56 min 11 s
     - PASS: ``vfe_tile_1200`` SIGNOFF PASS (27 passed), ``vfe_top_1200`` SIGNOFF PASS (29 passed), every own check passed
   * - ``signoff run signoff/vfe_top.toml --release``
     - ``dd7b193``
     - 16:25:25
     - 41 min 0 s
     - ``SIGNOFF PASS vfe_top: 30 passed``
   * - ``signoff run signoff/vfe_top_1200.toml --release``
     - ``dd7b193``
     - 16:25:27
     - 42 min 25 s
     - ``SIGNOFF PASS vfe_top_1200: 30 passed``
   * - ``signoff run signoff/vfe_tile.toml --release``
     - ``bb04171``
     - 17:10:03
     - 11 min 12 s
     - ``SIGNOFF PASS vfe_tile: 28 passed``
   * - ``signoff run signoff/vfe_tile_1200.toml --release``
     - ``bb04171``
     - 17:10:05
     - 11 min 14 s
     - ``SIGNOFF PASS vfe_tile_1200: 28 passed``
   * - ``make handoff``
     - ``bb04171``
     - 17:10:10
     - 14 min 6 s
     - PASS: 8 slacks within 0.01 ps of sign-off, 0 problems
   * - ``make GRADE=1200 handoff``
     - ``bb04171``
     - 17:10:07
     - 14 min 49 s
     - PASS: 8 slacks within 0.01 ps of sign-off, 0 problems
   * - ``make hold-classes HOLD_MAX_AHEAD=0``, and with ``GRADE=1200``
     - ``bb04171``
     - 17:10:19
     - 32 s and 29 s
     - PASS: no hold cell ahead of a setup-critical fan-out at either level of either grade
   * - ``make GRADE=1200 path-classes``
     - ``bb04171``
     - 17:11:25
     - 8 min 21 s
     - the 1,200 MHz release layouts by path class (below)

The recorded figures replace those of release 1.1 in ``runs/signoff.csv``
and add the two grade levels. ``record`` is not judged in a run that writes
the record; it passed in all four ``--release`` runs against the figures that
the two ``make signoff`` runs wrote.

Hand-off
--------

The hand-off SDCs of release 1.1 were written in one session of the layout
tool with all three corners loaded, one file a mode. Their port delays count
from the register nearest the mean clock arrival, and that register differs
between corners and, by a picosecond or less, between timers. The runs that
found and mended this, in the same clone, on the same layouts and sign-off
reports:

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Hand-off SDC written by
     - Result
   * - ``make GRADE=1200 handoff``, the session before
     - ``f3ef7ea``
     - the layout tool, all corners in one session
     - FAIL: the top's setup at SS 34.87 ps against sign-off's 36.04 ps (over the 1.0 ps then allowed); the tile 0.89 ps (setup) and 0.76 ps (hold) off
   * - ``make handoff``, 16:25:29
     - ``dd7b193``
     - the layout tool, a session a corner
     - PASS under 1.0 ps: the tile's setup at SS 61.11 ps against 62.02 ps, hold at FF 3.96 against 4.08; the top within 0.01 ps
   * - ``make handoff``, 16:35:58
     - ``030a4e2``
     - OpenSTA, a session a corner
     - PASS: 8 slacks within 0.01 ps
   * - ``make GRADE=1200 handoff``, 16:55:11
     - ``b8911a3`` (0.1 ps allowed)
     - OpenSTA, a session a corner
     - FAIL: the top's setup at SS 35.55 ps against 36.03 ps; the tile exact
   * - ``make handoff`` and ``make GRADE=1200 handoff``, 17:10
     - ``bb04171``
     - OpenROAD with the abstracts, a session a corner
     - PASS: 16 slacks within 0.01 ps

With the layout tool, the tile's reference register at SS was
``g_unit[1].g_present.u_hamming.query[188]$_DFF_P_/CLK``, where sign-off took
``u_window.pixels[534]$_DFF_P_/CLK``. Plain OpenSTA takes sign-off's register in
the tile, but counts the tiles' and SRAMs' clock pins into the top's mean
arrival, since sign-off's helper knows hardened blocks only from their LEF
class in OpenROAD; it took ``g_stripe[1].u_line_buffer.read_word[233]`` in the
1,200 MHz top where sign-off took ``u_match_seq.ref_word[37]``. The final
summaries (ps)::

   vfe_tile  func   setup  SS      62.01        62.01      62.02        -0.01                met
   vfe_tile  func   hold   FF      4.08         4.08       4.08         +0.00                met
   vfe_top   func   setup  SS      88.84        88.84      88.84        -0.00                met
   vfe_top   func   hold   FF      5.06         5.06       5.06         -0.00                met
   handoff: PASS, 8 slacks, 0 problems

   vfe_tile  func   setup  SS      17.24        17.24      17.24        +0.00                met
   vfe_tile  func   hold   FF      4.18         4.18       4.18         +0.00                met
   vfe_top   func   setup  SS      36.03        36.03      36.03        -0.00                met
   vfe_top   func   hold   FF      4.13         4.13       4.13         +0.00                met
   handoff: PASS, 8 slacks, 0 problems

The shift mode's rows agree as closely (``build/handoff/summary.txt``).
``make handoff-faults`` still fails each of its broken inputs on the new
files.

What changed
------------

The RTL, the testbench and the outline are those of release 1.0. Each grade
has its own design descriptions, sign-off configurations and build folder,
chosen by ``GRADE``, and the SDCs read the period and the tile's port budgets
from ``constraints/grade_GRADE.tcl`` (specification, Speed grades). The flow
changed for both grades:

- Hold repair delays a net only where every path through it keeps 60 ps of
  setup, and gives each end that still misses a delay cell at its own pin. In
  release 1.1 two delay cells (121 ps at SS) stood on the launch net of the
  suppression's worst path, ahead of its seven loads.
- The top's output port registers of ``clk`` that run over 6 ps ahead of the
  mean after the tree get a buffer of their own below their leaf.
- The top's routed repair splits a long wire for slew with a ``BUFx12f`` a
  quarter of the way from its driver. Half way, a ``BUFx4f`` behind an
  ``AO21x2`` took 147 ps on a write-data net of an SRAM.
- The tile's second set of M5 supply pairs covers the whole core, since two
  clock buffers side by side on one rail dropped VSS by 0.501% at peak in the
  first 1,125 MHz tile of this work, against the tile's 0.5%.
- The tile's repair on extracted wires keeps 5 ps of hold (9 ps in the 1,200
  MHz grade), since the layout session reads the port budgets against one
  reference register for both corners and sign-off against the register
  nearest each corner's mean. Two 1,200 MHz tiles read at +1.1 and +4.0 ps in
  the session missed hold in sign-off by 3.8 and 1.5 ps.
- Every layout stage depends on the grade's constraint figures, and the top's
  tree stage on the tile's FF view, which no rule named before.

Results
-------

Figures of the record runs and the analyses on their layouts, against
release 1.1 (``release_1.1``). Setup at SS and hold at FF in the functional
mode; the drop at 1.25 times the peak of ``match_peak`` at TT. Clock latency
and skew are sign-off's figures of each level; flat timing reports slack
only, so no flat latency or skew was measured. A tile register's clock
arrives at the top's latency to the tile's pin plus the tile's own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - 1,125 MHz
     - 1,200 MHz
   * - Tile setup, hold (ps)
     - +57.0, +1.6
     - +62.0, +4.1
     - +17.2, +4.2
   * - Top setup, hold (ps)
     - +38.4, +5.8
     - +88.8, +5.1
     - +36.0, +4.1
   * - Flat setup, hold (ps)
     - +38.4, +1.6
     - +75.7, +4.1
     - +42.3, +4.1
   * - Top shift setup at SS (ps)
     - +667.1
     - +678.6
     - +608.3
   * - Port skew, tile and top (ps)
     - 5.6, 14.5
     - 9.8, 35.1
     - 13.9, 27.7
   * - Top clock latency at SS, skew (ps)
     - 
     - 463.6, 55.3
     - 434.3, 42.5
   * - Tile clock latency at SS, skew (ps)
     - 
     - 205.4, 20.5
     - 172.3, 24.5
   * - Cell area, tile and top (um2)
     - 3,254.6, 8,258.8
     - 3,258.6, 8,117.1
     - 3,247.7, 8,962.2
   * - Power, tile and top (mW)
     - 6.850, 148.9
     - 6.943, 148.6
     - 6.850, 157.1
   * - Top: leakage, internal, switching (mW)
     - 
     - 3.27, 14.64, 11.18
     - 3.24, 16.93, 13.85
   * - Top's own cells: combinational, sequential, clock (mW)
     - clock 6.22
     - 10.2, 6.9, 5.60
     - 15.1, 6.5, 5.78
   * - Drop at 1.25 x peak, VDD and VSS (%)
     - 1.928, 1.889
     - 1.831, 1.609
     - 2.027, 1.860
   * - Hold-repair cells in the block
     - 3,118
     - 3,382 (8 x 227 + 1,566)
     - 4,482 (8 x 346 + 1,714)
   * - Hold cells ahead of a setup-critical fan-out
     - 
     - 0
     - 0
   * - Cells from synthesis, placed: tile; top
     - 18,039 placed; 43,821 placed
     - 16,535, 18,085; 32,169, 44,725
     - 16,636, 18,075; 32,248, 54,256
   * - SLVT share, tile and top
     - 0.3%, 8.9%
     - 0.7%, 7.0%
     - 0.3%, 3.2%
   * - Mutants caught, tile and top
     - 28 of 30, 29 of 30
     - 29 of 30, 29 of 30
     - 29 of 30, 29 of 30

The top's own cells and the split by kind differ: the split by kind sums to
29.1 mW (1,125 MHz) and 34.0 mW (1,200 MHz), the own cells to 22.7 and 27.4
mW. Sign-off's per-instance power table (``power/instances.tsv``) shows the
difference: the split by kind also holds the 24 SRAMs' own Liberty power,
6.39 mW (leakage 3.09, internal 3.03, switching 0.28) and 6.62 mW, while the
total counts the SRAMs at their stated power with the tiles (macros and
tiles 125.9 and 129.7 mW). The 1,200 MHz top is placed with
54,256 cells against 44,725: its netlist has 13,039 cells that setup repair
named ``rebuffer`` against 2,972, and 3,913 slew-repair buffers against
4,272.

Path classes of the 1,200 MHz release (``make GRADE=1200 path-classes``,
in plain OpenSTA; worst setup at SS, ps)::

   top   ports          +35.55  m_axis_tready to u_output.skid_count[1]
   top   top internal   +46.91  u_reg_bridge.access_wdata[0] to u_regs.region_count[26]
   top   suppression    +65.74  u_feature_path.u_nms.decide_col[0] to g_stripe[3].result_edge_score[11]
   top   SRAM           +89.96  u_match_seq.ref_word[49] to g_stripe[0] line SRAM wd_in[49]
   top   SRAM address   +93.83  u_control.mode_matching to g_stripe[1] line SRAM addr_in[0]
   tile  into the tile  +17.24  scan_in[2] to result_data[22] (SI), 2 hold cells
   tile  out of tile    +21.76  g_unit[2] query[78] to scan_out[2]
   tile  internal       +60.33  Hamming unit popcount to second_index[9], 15 levels
   flat  worst          +42.33  m_axis_tready to u_output.skid_count[1]

The top's worst path in this session reads 0.48 ps below sign-off's, for the
reason given under Hand-off.

Open at this release: the items of the README's status, among them the
tile's 650 ps port budgets at 1,200 MHz and the layout session's one
reference register for both corners, which the hand-off fix above does not
touch.
