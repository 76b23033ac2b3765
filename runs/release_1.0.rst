Release 1.0
===========

Release 1.0 is commit ``7407b01``. Everything below was run in one fresh
clone of that commit, with an empty ``build/``, on 15 cores, in this order:
``make signoff``, ``make handoff``, and ``signoff run --release`` on each
level (``make signoff-tile SIGNOFF_ARGS=--release`` and
``make signoff-top SIGNOFF_ARGS=--release``, side by side).

.. list-table::
   :header-rows: 1

   * - Command
     - Started
     - Wall time
     - Result
   * - ``make signoff``
     - 15:16:06
     - 63 min 49 s
     - PASS: both levels SIGNOFF PASS, every own check passed
   * - ``make handoff``
     - 16:20:10
     - 6 min 41 s
     - PASS: every view of both levels, 8 slacks, 0 problems
   * - ``signoff run signoff/vfe_tile.toml --release``
     - 16:26:56
     - 20 min 2 s
     - ``SIGNOFF PASS vfe_tile: 28 passed``
   * - ``signoff run signoff/vfe_top.toml --release``
     - 16:27:16
     - 61 min 18 s
     - ``SIGNOFF PASS vfe_top: 30 passed``

``make signoff``
----------------

The summary at the end of its log, with the two layout steps' last lines (the
final command of each) left out:

::

   signoff_all: summary after 63 minutes
     tile_signoff: SIGNOFF PASS vfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
     top_signoff: SIGNOFF PASS vfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     tile_layout: pass
     top_layout: pass
     scan_shift: pass, last line: scan: vfe_top: all as expected
     four_state: pass, last line: four-state: 5 of 5 runs as expected
     targets: pass, last line: check-targets-faults: 29 faults, each failed its item
     formal_mutants: pass, last line: formal: 0 unexpected results
     flat_timing: pass, last line: flat_timing: PASS
     ir_drop: pass, last line: ir_report: PASS
   signoff_all: PASS; logs in build/signoff_all

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Ended
   * - Tile to GDS, LEF and three Liberty views
     - 15:16:06
     - 15:17:39
   * - Tile sign-off, beside the top's synthesis, layout and views
     - 15:17:39
     - 15:31:02 (the top's views 15:31:32)
   * - Top sign-off, beside the scan shift, four-state, target and formal
       checks
     - 15:31:32
     - 16:12:45
   * - Flat timing at SS and FF, and the drop at 1.25 times peak
     - 16:12:45
     - 16:19:54

The ``lock`` check passed on both levels: the clone sat beside the locked
limits, and the limits in ``signoff/`` equal them.

The layouts are those that the runs before had judged: the tile's DEF has the
SHA-256 ``e6bc494cd462`` and the top's ``454725000809``, the hash of
``vfe_top_stripe_edges``. Every figure below equals the one that
``make_signoff_first`` recorded on the same layouts.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Top setup and hold, ``func``
     - +45.89 ps at SS, +6.04 ps at FF
   * - Top setup, ``shift``
     - +682.24 ps at SS
   * - Tile setup and hold, ``func``
     - +51.30 ps at SS, +6.54 ps at FF
   * - Tile setup, ``shift``
     - +6,313.30 ps at SS
   * - Port skew
     - top 22.7 ps, tile 12.9 ps
   * - Flat timing of the top with its eight tiles
     - +45.89 ps setup at SS and +6.04 ps hold at FF, both in the top;
       inside the tiles +54.63 ps setup at SS against +54.62 ps in the tile
       alone, and +6.64 ps hold at FF as in the tile alone
   * - Power on ``match_peak`` at TT
     - top 151.0 mW, 128.1 mW of it in the macros (the eight tiles at
       7.219 mW each and the 24 SRAMs, corrected, see Corrections), tile
       7.219 mW
   * - Drop at 1.25 times peak, both levels
     - VDD 0.533% + 1.664% = 2.197%, VSS 0.559% + 1.318% = 1.878% (limit 3%)
   * - Cells
     - tile 16,535 from synthesis, 20,350 placed; top 32,164 from synthesis,
       50,642 placed
   * - Mutants
     - 96.7% caught at each level (29 of 30 at the top); the survivor is
       proved equivalent by ``make formal-mutants``
   * - Scan shift through every chain
     - all 30 chains of the top and 3 of the tile shift; a copy of each level
       with one scan enable tied low fails as it must
   * - Target checks and their faults
     - every item passes, and 29 faults each fail their item

The four maps of the drop that this run drew equal, byte for byte, those in
``runs/`` (``ir_vfe_tile_VDD.png`` and the three beside it).

``make handoff``
----------------

Every view of both levels was built into ``build/handoff/vfe_tile`` and
``build/handoff/vfe_top``: GDS, LEF, Liberty at SS, TT and FF, the routed
netlist, SPEF at SS, TT and FF from the sign-off run of the same DEF, and an
SDC for each of ``func`` and ``shift``. Each SDC was timed alone with the
hand-off netlist and SPEF in OpenSTA, reading the sequential libraries without
the clock gates' open-gate arc condition (Agena-VFE integration notes, section
Hand-off constraints). Its summary:

::

   Level     Mode   Check  Corner  Hand-off ps  Database ps  Sign-off ps  Hand-off - sign-off  Result
   --------  -----  -----  ------  -----------  -----------  -----------  -------------------  ------
   vfe_tile  func   setup  SS      51.29        31.01        51.30        -0.01                met
   vfe_tile  func   hold   FF      6.64         -2.86        6.54         +0.10                met
   vfe_tile  shift  setup  SS      6313.29      6293.01      6313.30      -0.01                met
   vfe_tile  shift  hold   FF      6.64         6.71         6.54         +0.10                met
   vfe_top   func   setup  SS      45.89        20.14        45.89        +0.00                met
   vfe_top   func   hold   FF      6.04         6.04         6.04         -0.00                met
   vfe_top   shift  setup  SS      682.24       682.19       682.24       -0.00                met
   vfe_top   shift  hold   FF      6.04         6.04         6.04         -0.00                met

   handoff: PASS, 8 slacks, 0 problems

The database column is the layout tool's own timer on the constrained routed
database, shown beside the others and not judged; it reads the tile's hold
9.4 ps lower than OpenSTA on a path through full adders with negative delays.

``signoff run --release``
-------------------------

The release bars held on both levels with nothing open: ``signoff/pending``
is empty, and no check failed. Each run wrote a whole new report of its
level; every figure but the RTL simulation's run time
(``rtl_simulation_s``) equals that of the ``make signoff`` run above, and
``record`` passed (19 figures in the tile, 21 in the top). The two ran side by
side, so their wall times are longer than the same checks inside
``make signoff``; the tile's DRC was drawn twice more, in another build folder, beside the
top's run for the last half hour of it (see below).

::

   SIGNOFF PASS vfe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vfe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The checks that were not applicable, with the command's reasons: ``frozen``
(the configuration freezes nothing), ``rebuilt`` (no view is listed to be
rebuilt), ``antenna`` (the kit has no antenna rules), ``faults`` (no fault is
listed for the run), and in the tile ``macros`` (it holds no macro) and
``levels`` (it holds no hardened block).

Notes that the top's run printed and that bear on its use: the SRAMs' paths
are estimates on typical-only views; the SRAMs are black boxes in DRC and
LVS, taken as their LEF pins; the tiles are traced to their pins in LVS and
timed by their Liberty views, not flat (the flat timing of ``make signoff``
covers that); ``asap7`` has no LVS deck, so the GDS's metal and vias were
traced to the cells' pins and no device was extracted; the four multicycle
paths of the tiles' scan ports (``constraints/vfe_top_func.sdc``) rest on the
project's reason written beside them.

Two more draws of the tile's DRC windows
----------------------------------------

Beside the top's release run, ``signoff run signoff/vfe_tile.toml --only drc``
ran twice more with ``--seed 1`` and ``--seed 2``, each with its own
``--out``, on the tile's GDS from another build of the same DEF
(``e6bc494cd462``; the GDS files differ in bytes, and were not compared
further). Each drew 36 of the 49 windows and passed with no judged violation;
22,738, 23,135 and 22,867 markers of the stock-cell rules were counted in the
three draws. Which windows each draw took was not read, so how many of the 49
the three draws cover together is not known.

What this release did not check
-------------------------------

- The sign-off DRC deck drew 255 of the top's 1,271 die windows and 36 of the
  tile's 49; the others are not checked. Markers of the rules that the kit's
  own cells break too were counted and not judged: 22,738 in 11 rules in the
  tile, 321,181 in 14 rules in the top.
- The SRAMs' timing rests on typical-only views derated by 10% each way, and
  their layouts are not in the GDS.
- Dynamic drop, electromigration and crosstalk were not run.
- The unit benches are not part of ``make signoff``; CI runs them.

Corrections
-----------

The power row of the table above first read "the eight tiles at 7.219 mW
each, the SRAMs 128.1 mW". The 128.1 mW is sign-off's macro power
(``macro_power_mw``), which counts every macro instance of the top, the tiles
included. It is made up of the eight tiles at the 7.219 mW of their own run
(57.75 mW), the 24 SRAMs at their Liberty power (6.39 mW) and the 5 or 1.5 mW
that the specification counts for each SRAM (64.00 mW). The SRAMs therefore
account for 70.39 mW and the top's own cells for 22.86 mW of the 151.0 mW.
The row was corrected to say so, and the figures of this run are unchanged.
The Liberty power and the top's own cells were summed by cell from the power
report by instance of the build described below, because this run kept only
the summary report (``report.json``) of each level. Agena-VFE integration
notes, section Power, gives the split as a table.

The reference broadcast
-----------------------

This run did not pick out the broadcast's paths. They were read afterwards
from another build of the same layouts (DEF ``e6bc494cd462`` and
``454725000809``), whose top report equals this run's in every figure but the
RTL simulation's run time (``rtl_simulation_s``). The top's path reports
(``timing/func/SS`` and ``FF``, ``setup.rpt`` and ``hold.rpt``) hold only the
worst paths of each group, and none of them is a broadcast path. The slack of
every endpoint in the same folders (``sta.tsv``) gives 268 broadcast endpoints
in each tile, the tile pins ``ref_data``, ``ref_index`` and ``ref_valid``,
each launched by the register of the same name in ``u_ref_bcast``. The top's
sign-off times the tiles by their Liberty views.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Endpoints
     - Worst slack (ps)
     - Worst path
   * - SS
     - setup
     - 2,144
     - +244.80
     - ``ref_data[204]`` into ``u_tile7``
   * - SS
     - hold
     - 2,144
     - +148.59
     - ``ref_index[6]`` into ``u_tile6``
   * - FF
     - setup
     - 2,144
     - +459.12
     - ``ref_data[225]`` into ``u_tile7``
   * - FF
     - hold
     - 2,144
     - +73.74
     - ``ref_index[6]`` into ``u_tile6``

::

   slack  max  setup  0  0.244804  u_tile7/ref_data[204]  u_ref_bcast.ref_data[204]$_DFF_P_/QN
   slack  min  hold   0  0.073742  u_tile6/ref_index[6]   u_ref_bcast.ref_index[6]$_DFF_P_/QN

Timed flat through to the tiles' registers, the same paths have +246.96 ps of
setup at SS, the line below from this run's flat timing, and +74.92 ps of hold
at FF, to ``u_tile6/reference_index[6]``, in the other build's flat timing.

::

   flat_timing: SS setup vfe_top into a block: 3654 endpoints, worst 246.96 ps (u_ref_bcast.ref_data[204]$_DFF_P_/QN to u_tile7/reference_bits[204]$_DFF_P_/D), 0 failing, TNS 0.00 ps

The select in front of the broadcast, into the ``ref_data``, ``ref_index``
and ``ref_valid`` registers, has +160.47 ps of setup at SS, from the query
valid register of the matching sequencer (``u_match_seq.query_valid``), and
+166.42 ps from the broadcast's read index. The worst hold at FF into these
registers is +20.08 ps on a data input and +12.40 ps on a scan input. No
broadcast or select path passes through a macro pin.
