Release 1.3
===========

Release 1.3 is commit ``03f0fe2``. Against release 1.2 it changes one
behaviour at the ports and one set of timing checks, in both speed grades:

- The feature queues, which hold the descriptor lists, are emptied when a
  corner run ends, normally or after an abort (``rtl/vfe_feature_path.sv``).
  Before, the corner run's features and end-of-row markers stayed in the
  queues behind an emptied ``LIST_COUNT``, and the next descriptor run served
  them: after a corner run that found the corner at row 3, column 1022 of a
  9-row frame, a descriptor run with no entries returned header
  ``0x20033fe000000001`` and a trailer with record count 1.
- The shift mode no longer holds ``scan_en`` at 1 by case analysis. Its paths
  to every SE pin of the core clock are timed at 10 ns with the mode's input
  budget (3.0 ns at the top, 3.5 ns at the tile), for setup and hold, at both
  levels; into chain 29's SE pins on ``reg_clk`` they are bounded to one
  shift period, as the resets are. With ``scan_en`` free, the shift mode also
  times the capture paths with ``test_mode`` at 1.

Everything below was run in one fresh clone beside the lock, on 15 cores,
from 2026-12-22 23:44 (on an empty ``build/``) to 2026-12-23 04:43. The
release runs of the table ran on ``03f0fe2``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Command
     - Commit
     - Started
     - Wall time
     - Result
   * - ``make signoff`` (``SIGNOFF_ARGS=--record``)
     - ``03f0fe2``
     - 02:32:06
     - 82 min
     - PASS: ``vfe_tile`` SIGNOFF PASS (27 passed), ``vfe_top`` SIGNOFF PASS (29 passed), every own check passed
   * - ``make GRADE=1200 signoff`` (``SIGNOFF_ARGS=--record``)
     - ``03f0fe2``
     - 02:32:06
     - 79 min
     - FAIL on one step: ``vfe_tile_1200`` SIGNOFF PASS (27 passed), ``vfe_top_1200`` SIGNOFF PASS (29 passed), every own check passed but flat timing, whose timer the machine's memory limit killed while the first release runs shared it
   * - ``make GRADE=1200 flat-timing-top``
     - ``03f0fe2``
     - 03:59
     - 8 min
     - PASS: flat top +30.77 ps setup at SS, +5.64 ps hold at FF
   * - ``signoff run --release``, both tiles
     - ``03f0fe2``
     - 03:24:06
     - 38 min
     - ``SIGNOFF PASS vfe_tile: 28 passed``, ``SIGNOFF PASS vfe_tile_1200: 28 passed``
   * - ``signoff run --release``, both tops, first start
     - ``03f0fe2``
     - 03:24:06
     - 5 min
     - no verdict: both killed by the machine's memory limit, with the four runs above and both flat timing runs on the machine
   * - ``signoff run --release``, both tops
     - ``03f0fe2``
     - 03:57:18
     - 42 min
     - ``SIGNOFF PASS vfe_top: 30 passed``, ``SIGNOFF PASS vfe_top_1200: 30 passed``
   * - ``make handoff``
     - ``03f0fe2``
     - 04:07
     - 19 min
     - PASS: 8 slacks within 0.01 ps of sign-off, 0 problems
   * - ``make GRADE=1200 handoff``
     - ``03f0fe2``
     - 04:27
     - 11 min
     - PASS: 8 slacks within 0.01 ps of sign-off, 0 problems
   * - ``make hold-classes HOLD_MAX_AHEAD=0``, and with ``GRADE=1200``
     - ``03f0fe2``
     - 04:27, 04:42
     - under 1 min each
     - PASS: no hold cell ahead of a setup-critical fan-out at either level of either grade
   * - ``make GRADE=1200 check-dropin``
     - ``03f0fe2``
     - 04:42
     - under 1 min
     - PASS: outline, 279 pins and 599 pin shapes equal to release 1.1's abstract
   * - CI (``.ci/run``, empty ``HOME``, another clean clone)
     - ``03f0fe2``
     - 02:39:52
     - 25 min
     - 11 passed, 0 failed

CI passed 11 of 11 steps again, in 11 min, on a clean clone of ``bcbcdba``,
the first record commit after the release, which changes only documents and
run records.

The record runs began in the clone on an empty ``build/`` at ``cb723b0`` and
were run again at each commit that mended a failure below; make rebuilt each
stage whose inputs changed (the tops' layouts from their floorplans at
``c3e50f4`` and from the repair stage at ``03f0fe2``). The tiles were laid
out once, at ``cb723b0``; no later commit touches their inputs, and their
functional sign-off figures equal release 1.2's.

Runs that failed on the way
---------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Result
     - Mended in
   * - ``make GRADE=1200 signoff``
     - ``cb723b0``
     - ``vfe_top_1200`` SIGNOFF FAIL: ``setup/shift/SS`` -3.409 ns from
       ``scan_en`` to ``u_reg_bridge.host_addr[0]`` SE on ``reg_clk`` (88
       ends), under the functional crossing bound of one core period;
       ``crossings``: 43 unlisted crossings from ``reg_rst_n``, which test mode
       takes straight into the bridge's core-side registers
     - ``54bc2cf``, ``1e5c594``
   * - ``signoff run --only slack,crossings,...`` on the 1,200 MHz top
     - ``54bc2cf``
     - ``exceptions`` failed: two ``set_max_delay -through [get_ports
       scan_en]`` exceptions matched no path in sign-off's audit
     - ``1e5c594``: one ``-from [get_ports scan_en] -to [get_clocks
       reg_clk]`` bound
   * - ``make signoff`` (1,125 MHz top layout)
     - ``cb723b0``
     - the route stage stopped: 2,256 shorts on M7 over the south tiles after
       the first detailed route (16 pairs of nets on one track for a tile's
       height), 8 pairs after two rounds that routed both nets again, and the
       extraction refused the layout
     - ``e91232b``
   * - ``make signoff`` (1,125 MHz top layout)
     - ``e91232b``
     - the same stage stopped again: with a blockage on the shared track
       during each round, 16 pairs fell to 12 and then 9
     - ``c3e50f4``: only the second net of each M7 pair is routed again,
       around the first; the first round left no violation
   * - ``make signoff`` (1,125 MHz top sign-off)
     - ``c3e50f4``
     - ``vfe_top`` SIGNOFF FAIL on ``electrical``: slew 322.8 ps against 320
       ps at ``u_desc_seq.beat_bits[159]`` D, on a tile output's 70 um wire,
       which the layout session read at 307.7 ps
     - ``03f0fe2``: the routed repair also splits wires into cell inputs
       over 95% of the limit

From the saved route of ``e91232b`` (9 pairs left), a trial that routed
one net of each pair again ended with no violation, and one with the
blockage over the whole stretch that both nets shared also ended clean, after
more iterations; the flow took the first.

The list fix was checked in the top's unit bench before any layout
(``tests/unit/top/sequence_cases.py``, ``make unit-benches``). Its first
sequence fails on the RTL before the fix at result 3, header
``0x20033fe000000001`` where the trailer alone was expected, and passes
after it. Its second aborts corner runs before any input, in mid-frame and
with the result stream held; it passes on both RTLs, since an abort already
emptied the queues, and fails on a variant that empties them only when a
corner run starts.

Results
-------

Figures of the record runs and the analyses on their layouts, against
release 1.2 (``release_1.2``). Setup at SS and hold at FF in the functional
mode; the drop at 1.25 times the peak of ``match_peak`` at TT.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,125 MHz, 1.2
     - 1,125 MHz, 1.3
     - 1,200 MHz, 1.2
     - 1,200 MHz, 1.3
   * - Tile setup, hold (ps)
     - +62.0, +4.1
     - +62.0, +4.1
     - +17.2, +4.2
     - +17.2, +4.2
   * - Top setup, hold (ps)
     - +88.8, +5.1
     - +81.8, +4.2
     - +36.0, +4.1
     - +21.7, +5.6
   * - Flat setup, hold (ps)
     - +75.7, +4.1
     - +75.7, +4.1
     - +42.3, +4.1
     - +30.8, +5.6
   * - Top shift setup at SS (ps)
     - +678.6
     - +665.6
     - +608.3
     - +597.3
   * - ``scan_en`` to SE at SS, tile and top (ns)
     - not timed
     - +4.68, +4.57
     - not timed
     - +4.84, +4.53
   * - Timed ends, tile and top
     - 20,448, not recorded
     - 25,504, 66,112
     - 20,448, not recorded
     - 25,504, 66,112
   * - Port skew in the functional mode, tile and top (ps)
     - 9.8, 35.1
     - 9.8, 17.5
     - 13.9, 27.7
     - 13.9, 17.2
   * - Top clock latency at SS, skew (ps)
     - 463.6, 55.3
     - 439.8, 42.3
     - 434.3, 42.5
     - 417.9, 50.0
   * - Top cell area (um2)
     - 8,117.1
     - 8,021.6
     - 8,962.2
     - 8,179.2
   * - Power, tile and top (mW)
     - 6.943, 148.6
     - 6.943, 147.95
     - 6.850, 157.1
     - 6.850, 154.25
   * - Top's own cells: combinational, sequential, clock (mW)
     - 10.2, 6.9, 5.60
     - 10.19, 6.86, 4.98
     - 15.1, 6.5, 5.78
     - 10.80, 7.20, 6.50
   * - Drop at 1.25 x peak, VDD and VSS (%)
     - 1.831, 1.609
     - 1.742, 1.562
     - 2.027, 1.860
     - 1.731, 1.804
   * - Top cells from synthesis, placed
     - 32,169, 44,725
     - 32,128, 43,723
     - 32,248, 54,256
     - 32,219, 44,749
   * - Top wires split for slew on the routed layout
     - not recorded
     - 46
     - not recorded
     - 6
   * - SLVT share, tile and top
     - 0.7%, 7.0%
     - 0.7%, 8.3%
     - 0.3%, 3.2%
     - 0.3%, 7.6%
   * - Mutants caught, tile and top (of 30)
     - 29, 29
     - 28, 29
     - 29, 29
     - 29, 29

The tiles' figures equal release 1.2's in the functional mode. The tile's
timed ends rose from 20,448 to 25,504 with ``scan_en`` free in the shift
mode. The 1,200 MHz top is placed with 44,749 cells against 54,256: setup
repair named 3,141 cells ``rebuffer`` on this placement, against 13,039 in release
1.2; its worst path is
now a scan input, ``scan_in[25]`` to ``g_stripe[2].u_line_buffer.read_word[14]``
SI (+21.7 ps), where release 1.2's was ``m_axis_tready`` to the output's skid
count. Why the placement changed this much for one register and one gate of
RTL was not traced.

Hold-repair cells (``make hold-classes``): 3,052 in the 1,125 MHz block
(8 x 227 + 1,236; release 1.2 3,382) and 4,072 in the 1,200 MHz block (8 x
346 + 1,304; release 1.2 4,482). The tiles' counts are release 1.2's.

Hand-off summaries (``build/handoff/summary.txt``, ps)::

   vfe_tile  func   setup  SS      62.01        62.01      62.02        -0.01                met
   vfe_tile  shift  setup  SS      4678.69      4678.69    4678.69      -0.00                met
   vfe_top   func   setup  SS      81.85        81.85      81.84        +0.00                met
   vfe_top   func   hold   FF      4.18         4.18       4.18         -0.00                met
   vfe_top   shift  setup  SS      665.61       665.61     665.61       +0.00                met
   handoff: PASS, 8 slacks, 0 problems

   vfe_tile  shift  setup  SS      4841.78      4841.78    4841.78      -0.00                met
   vfe_top   func   setup  SS      21.73        21.73      21.73        +0.00                met
   vfe_top   func   hold   FF      5.64         5.64       5.64         -0.00                met
   vfe_top   shift  setup  SS      597.26       597.26     597.27       -0.01                met
   handoff: PASS, 8 slacks, 0 problems

Sign-off's shift-mode setup at the 1,125 MHz top, from ``scan_en``
(``timing/shift/SS/setup.rpt``): ``scan_en`` (in) at 3,474.6 ps, then the
buffer tree to ``u_tile0/scan_en`` at 4,018.5 ps, slack +4,568.1 ps.

Not run or not checked
----------------------

- The locked testbench has no run that follows a corner run with a
  descriptor run without ``LIST_CLEAR``; the new behaviour is checked by the
  unit bench only, which CI runs and ``make signoff`` does not.
- ``scan_en``'s paths into chain 29 on ``reg_clk`` are bounded for setup only;
  their hold is cut with every other capture between the two clocks.
- The rest of the README's open items stand as at release 1.2.
