Agena-VFE design review
=======================

Before design work the plan of Agena-VFE was worked through concrete cases to
find faults that could be shown, each with its failing case. The table keeps
every finding, what was done about it, and the testbench run or sign-off step
that covers it. Findings R1 to R11 came from the first pass over the plan and
S1 to S5 from a second pass after the corrections. Rows C1 to C7 are changes
that implementation made to the plan. They get the same review, so each names
the case that the change must survive. The fixes are part of Agena-VFE
specification and Agena-VFE interface. Testbench runs are selected with
``+test=NAME``. Rows G1 to G6, in a table of their own at the end, are the
findings on the plan of the 1,200 MHz speed grade.

The status column says what has run. All twelve testbench runs pass on the RTL
in Verilator, and both levels' whole sign-offs pass with
them in ``make signoff`` from a fresh clone of release 1.0 (``release_1.0``). Their
figures are ``corner_pixels_per_cycle`` 8.0, ``dense_pixels_per_cycle`` 8.0
and ``match_references_per_cycle`` 1.0. The suppression's assertion of the
5-cycle bound (``feature_bound``) is armed in every run and has not fired.
Statuses that name the routed top rest on the layout of
``vfe_top_stripe_edges`` where they concern C7, and on the earlier layouts
named in them otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 28 14 15

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - A dot target with a corner every fourth column gives 128 features per
       stripe row. The merger cannot leave stripe 0's row before its end, so
       queues 1 to 7 fill, the input stops, stripe 0's row never completes and
       the block hangs.
     - high
     - End-of-row marker in every queue, and the merger leaves a queue only at
       its marker. At most 48 features a queue and row, with a dropped count.
       The input stops only in corner configuration and only on a nearly full
       queue (16 free entries, see S1 and C2).
     - ``dense_rows``
     - passes, 8.0 pixels a cycle
   * - R2
     - Tile ``s``'s centre -3 is decided after its centres -2 to 508, so a
       feature at frame column 1534 entered queue 2 before one at column 1100.
     - high
     - Queue ``s`` holds frame columns ``512s - 2`` to ``512s + 509``, so tile
       ``s``'s centre -3 goes to queue ``s - 1`` after its column 508.
     - ``stripe_edges``
     - passes
   * - R3
     - With ``m_axis_tready`` registered first, a beat offered while
       ``tready`` toggles is sent twice or lost.
     - high
     - ``m_axis_tready`` drives the output register's load enable and a
       two-entry skid buffer directly.
     - ``result_backpressure``
     - passes
   * - R4
     - Suppression that steps only on input beats holds a decided feature
       through a ``tvalid`` gap. With 40 idle cycles the feature enters its
       queue 42 cycles after its last score, against the bound of 5.
     - high
     - Only the line buffers and windows step on beats. Everything after the
       window runs every cycle on valid bits.
     - ``input_gaps``, and the assertion ``feature_bound`` inside the
       suppression unit
     - passes, and the assertion holds in every run
   * - R5
     - A dark frame, a frame of seven rows or an empty descriptor list gives no
       record, so no beat carries ``m_axis_tlast`` and the processor merges
       two frames. A core reset can cut a descriptor record in half.
     - medium
     - Every frame, batch and aborted run ends with a trailer, and only the
       trailer carries ``tlast``. The interface states what a cut record looks
       like.
     - ``empty_frames``, ``core_reset``
     - both pass
   * - R6
     - A listed feature within 7 columns of an interior stripe edge gets no
       descriptor, 98 of 4,096 columns.
     - medium
     - First none, with the limit specified and each such entry flagged.
       Reopened, since the requirements exclude no columns, and fixed by C7.
     - ``descriptor``
     - passes with C7
   * - R7
     - A frame that restarts early (``tuser`` after 700 of 1,080 rows), or a
       processor that never takes results, leaves the block busy with the
       core reset as the only way out.
     - medium
     - An abort command is accepted in every state. An early ``tuser`` ends
       the frame with the short-frame flag.
     - ``abort_restart``, ``empty_frames``
     - both pass
   * - R8
     - A descriptor list of more than 128 - 65 entries in one stripe leaves
       the queue below the stop margin from the start, so ``s_axis_tready``
       never rises.
     - medium
     - The stop rule applies only in corner configuration.
     - ``descriptor`` (128 entries in one stripe)
     - passes
   * - R9
     - Bumps alternate VDD and VSS along each column, so an M9 strap aligned
       with a bump column runs through pads of both nets.
     - medium
     - VDD and VSS M9 straps in pairs between the pad columns, a short stub
       from each pad, and sources under the pads.
     - The bump check on the top's grid, the floorplan and target checks
       (``make check-targets``), and the top's grid and IR sign-off
     - The bump check passes on the grid with 46 pads and fails on a copy
       with a VDD strap on the last pad column (``vfe_top_place_first``).
       The target checks find the pads on M9, supply alone on M8 and M9 and
       nothing in the keep-out, on the placed top and its first route
       (``targets``). The pads and straps are drawn as 2 um M9 fingers
       (slotted pads), which the rule deck's widths need. The top's grid, DRC
       and drop sign-off pass, 1.59% (VDD) and 1.33% (VSS) at the peak
       (``vfe_top_signoff_third``), and both levels together 2.521% and 2.225%
       at 1.25 times peak (``ir_top``)
   * - R10
     - With four Hamming units the north tile row is 377 um wide, but only
       370 um lie west of the keep-out on a 440 um die, and the west part
       leaves 75 um of height unused.
     - medium
     - The die is derived from the measured tile, the keep-out and the
       margins, 401.38 x 308.88 um with four units (see C4), and the spare
       height holds the top's logic.
     - Floorplan and target checks (``make check-targets``)
     - pass on the placed top and its first route: 1.299:1, channels 11.61
       and 11.88 um, north row 11.65 um west of the keep-out (``targets``)
   * - R11
     - Claimed case: port registers at a balanced clock latency of about
       430 ps miss the 445 ps output budget.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       port registers, so the tree's latency cancels. The specification says
       so.
     - Port budgets and port-register skew in the routed top's timing
       sign-off
     - passes, port registers within 24.4 ps of the mean
       (``vfe_top_signoff_third``)
   * - S1
     - On a dense frame with 48 features in every queue region and row, the
       stop at 49 + 16 free entries halts the input in every row, and corner
       mode falls to about 6.4 pixels a cycle (estimate).
     - high
     - In corner configuration the input stops only while a queue has fewer
       than 16 free entries. Two full rows fit, and a queue that stops the
       input holds a complete row, so the merger can always drain it.
     - ``dense_rows`` (``FIGURE dense_pixels_per_cycle``)
     - passes, 8.0 pixels a cycle
   * - S2
     - Listed features near stripe edges get no descriptor, although a
       fifteenth line would fit in the spare bits of the line-buffer words
       (240 of 256).
     - medium
     - Fixed by C7, which keeps the fifteenth line of the first 14 columns in
       registers and leaves the macros at fourteen lines, as the requirements
       state.
     - ``descriptor``
     - passes with C7
   * - S3
     - A short core reset during a register handshake clears the core's
       acknowledge, so the command that was already acknowledged executes
       again when the reset ends.
     - high
     - The core-side acknowledge, read-data and request synchronizer
       registers are not cleared by the core reset, and the acknowledge clears
       only when the synchronized request is low. Requests not yet
       acknowledged wait through the reset. The bridge takes a request's
       fields only after the previous handshake has ended and gives one
       acknowledge per request, which also covers a host that raises its next
       request while the core reset holds ``reg_ack`` low.
     - ``core_reset``, and the register port's unit testbench with core
       resets of 4 to 120 cycles and a port reset around a write
     - both pass. The bridge before the last change fails 306 of the unit
       testbench's checks (commit df7b918)
   * - S4
     - After an abort or a core reset in mid-frame, the first pixel of the
       next run is undefined.
     - medium
     - ``s_axis_tready`` is low while no run is active, and after a start the
       block accepts and drops beats until one carries ``s_axis_tuser``.
     - ``abort_restart``
     - passes
   * - S5
     - The stream format of frames narrower than 4,096 columns is undefined.
     - medium
     - Stripes always have 512 columns and rows 512 beats. Bytes beyond
       ``FRAME_COLS`` are ignored, and scores are masked at the configured
       right edge in whichever tile's stream holds it.
     - ``narrow_frame``
     - passes
   * - C1
     - The reference broadcast selects among the eight macro output registers
       in one AND-OR stage into the ``ref_data`` register, not in the plan's
       two registered stages along the bank. The select and its wire across
       the bank must now fit in one period, or matching fails at speed.
     - medium
     - Change kept. It saves 512 registers and a cycle of latency.
     - ``match_peak`` (``FIGURE match_references_per_cycle``), and the routed
       top's timing sign-off
     - ``match_peak`` passes, 1.0 reference a cycle. The placed top meets
       setup on every path, the worst a reset path at +35.6 ps (estimate,
       ``vfe_top_congestion``). The routed top's timing sign-off passes at
       +100.0 ps setup at SS (``vfe_top_signoff_third``)
   * - C2
     - The stop margin of 16 free entries rests on the number K of steps that
       reach the suppression after ``input_hold`` rises. The plan estimated
       about 20 cycles in flight. If K grew past 20, a dense frame could
       overflow a queue.
     - high
     - K = 13 as built, counted from the RTL. At most (K + 10) / 2 entries
       follow, which fit in the 15 free entries for K up to 20. The
       specification states the count and the limit.
     - ``dense_rows`` and ``result_backpressure``, with the assertion
       ``queue_overflow`` of every queue
     - both pass, and the assertion has not fired
   * - C3
     - The tile's port budgets give the top 650 ps of each crossing from the
       mean clock arrival, for clock to output, buffered M7 wire, setup,
       derate and the port-register offset. The tile keeps 211 ps, so any
       logic between a tile pin and its register misses.
     - medium
     - A register at every tile pin, with only a port buffer between. The
       shift mode gives 3.5 ns, the top's 3.0 ns scan budget and 0.5 ns of
       its wire.
     - The tile's timing sign-off, and flat timing of the routed top
     - The tile passes with 51.3 ps at SS on its worst path, a port input,
       and its port registers within 12.9 ps of the mean
       (``tile_signoff_first``). Flat timing of the routed top with its
       tiles meets, the worst crossing into a tile at +156.0 ps setup (SS) and
       +47.8 ps hold (FF) (``flat_timing``)
   * - C4
     - The die is derived from the measured tile (69.17 x 69.93 um at 58%),
       401.38 x 308.88 um instead of the plan's 440 x 335 or 455 x 350 um.
       Its channels are 11.61 and 11.88 um, and a 62.88 um band between the
       line-buffer strip and the south tiles holds the top's logic. The first
       placement left 456 gcell edges short of tracks (149%) in the channel
       between the rows.
     - medium
     - The registers at the tile outputs are fenced under each south tile,
       out of the channel between the rows.
     - Floorplan and target checks, global routing of the placed top, and
       the top's routed sign-off
     - The target checks pass (``targets``), and the placed top routes
       globally with no short edge (``vfe_top_congestion``). The detailed
       route closes with no marker once the feet of the line-buffer channels
       are held to 50% (``vfe_top_route_second``), and the top's routing
       sign-off passes (``vfe_top_signoff_third``)
   * - C5
     - Each SRAM is clocked through a clock gate in its wrapper, enabled by
       its access request, so that idle macros draw no clock power. The gate
       adds a cell to every macro clock, and a gate enable that arrives late
       or a macro clock far from the registers' mean fails setup or hold at
       the macro pins.
     - medium
     - Change kept. Without it the first sign-off counted 164 mW of SRAM
       Liberty power in matching, 73 mW of it in idle queue and score-line
       macros, and a drop of 4.78%.
     - The twelve testbench runs and the feature-path benches, equivalence,
       and the routed top's timing and power sign-off
     - All pass. The SRAM clocks arrive 62 ps ahead to 39 ps behind the
       registers' mean (``vfe_top_route_second``), and the SRAMs draw 6.4 mW
       by their Liberty views at the peak (``vfe_top_signoff_second``)
   * - C6
     - The reset synchronizers' test bypass is built from an inverter and an
       AND-OR cell instead of a choice in RTL. Synthesis had written the
       choice with a third term of the pin and the synchronized reset, a path
       from ``rst_n`` into the core with ``test_mode`` low.
     - medium
     - Cells instantiated behind the synchronizer wrapper, which synthesis
       keeps.
     - Sign-off's crossing check, the four-state reset check and the
       ``core_reset`` and ``reg_reset`` runs
     - All pass (``vfe_top_signoff_second``, ``vfe_top_signoff_third``)
   * - C7
     - Descriptors across interior stripe edges. After each complete
       descriptor row the top steps every tile 14 more times, through the
       first 14 columns of the next stripe, read again from that stripe's
       macro, with the oldest line of those columns kept in a 112-bit register
       beside each line buffer. Lists are kept by region (columns ``512s + 7``
       to ``512s + 518``), so one tile serves each list in raster order, and
       only windows that leave the frame are flagged. The review below worked
       fifteen cases through the changed specification.
     - medium
     - Change kept, after the specification's fixes listed below. An RTL
       change after freeze, whose reason is R6 and S2.
     - ``descriptor``, ``abort_restart``, the model tests, and the top's
       layout and sign-off
     - All pass (``vfe_top_stripe_edges``, ``release_1.0``). The
       review's cases are below

Review of C7
------------

The change was reviewed as the plan was, from the requirements and the changed
specification alone, by a reviewer who had no part in it. Each case was
worked with actual rows, columns, steps and regions. Where the text was
unclear or wrong, the specification was changed before the RTL and the
testbench were written from it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 10 28 25

   * - ID
     - Case
     - Verdict
     - Specification change
     - Covered by
   * - D1
     - Abort in the cycle before step 512, and at steps 512, 518 and 525 of a
       row with entries due there.
     - holds
     - None
     - ``abort_restart`` (abort 3 cycles after beat 511, then a register read
       in the first cycle the handshake allows and a run on the same lists)
   * - D2
     - Core reset held from step 518, with a register access in the first
       cycle after it.
     - unclear
     - A core reset empties the lists, as it returns ``LIST_COUNT`` to 0.
     - ``abort_restart`` (core reset 20 cycles after beat 511, then a
       ``CONFIG`` write in the first ``reg_clk`` cycle and a new run)
   * - D3
     - ``s_axis_tuser`` on the first beat after a complete row, in mid-row
       and on beat 511; ``s_axis_tlast`` misplaced around row ends.
     - unclear
     - An entry served at a step after the last complete row is served, not
       dropped. The 14 steps follow the block's own beat 511.
     - ``descriptor`` (a frame cut right after its 15th row, and a frame with
       ``tlast`` missing on beat 511 and present on beat 0)
   * - D4
     - Input gaps before and after beat 511.
     - holds
     - None
     - ``descriptor`` (random ``s_axis_tvalid`` gaps)
   * - D5
     - Entries of all eight regions due at one of the 14 steps while
       ``m_axis_tready`` is low.
     - unclear
     - The 14 steps wait while an entry is served, and serving waits for the
       result stream, so nothing is lost or reordered.
     - ``descriptor`` (random ``m_axis_tready`` bursts)
   * - D6
     - Entries due in the steps of the last row, and entries clamped to the
       last row, two of them at one step.
     - fault
     - Records leave in the order of the steps at which they are served. Only
       flagged entries clamped to the last row can be served after their due
       step.
     - ``descriptor`` (all 98 edge columns on row ``FRAME_ROWS - 8``, and the
       clamped backlog)
   * - D7
     - The first region at the frame's left edge, and region 7 at
       ``FRAME_COLS`` = 4096.
     - holds
     - None
     - ``descriptor`` (frame-edge entries and region 7 to column 4095)
   * - D8
     - Narrow frames of 1,500 and 1,030 columns.
     - holds
     - None
     - ``descriptor`` (``FRAME_COLS`` = 1030)
   * - D9
     - The window at step ``512 + j``, with line ``y - 14`` of the next
       stripe, in the first rows of a frame and after a short frame.
     - fault
     - The line buffer's port is given step by step in a table (read at step
       524 of word 0 for the next row, no write at steps 512 to 525, word 255
       written at step 511), and ``edge_line`` shifts at steps 0 to 13 and 512
       to 525.
     - ``descriptor`` bit for bit against the model, the model test of
       windows across an edge on all 15 lines, and the assertion that no
       step after a row writes a macro
   * - D10
     - Record order when several regions serve at one step and when a
       region's steps after a row meet the next row.
     - unclear
     - Leftovers after the frame are served region by region, each in list
       order.
     - ``descriptor``, model tests of the schedule order
   * - D11
     - ``LIST_ENTRY`` refusal by region, and a host that writes stripe by
       stripe.
     - unclear
     - The interface says that frame raster order always meets the rule and
       that a stripe-by-stripe writer is refused at a later row's columns
       ``512s + 512`` to ``512s + 518``.
     - ``descriptor`` (the 129th entry of region 4 is refused), the register
       unit bench
   * - D12
     - Throughput of each configuration, and the window's clock gate.
     - fault
     - The window's gate stops it in cycles without a step, not in steps
       without a beat.
     - ``corner_stream`` and ``dense_rows`` (8.0 pixels a cycle),
       ``match_peak`` (1.0 reference a cycle)
   * - D13
     - Size and cost.
     - fault
     - 32 bits of each word stay unused. The cost names the selects and the
       offered columns' wires, which the Channels table lists.
     - The top's layout and sign-off
   * - D14
     - The requirements' fourteen lines of two columns a word.
     - holds
     - None
     - None needed
   * - D15
     - Text left from lists by stripe.
     - unclear
     - Regions named wherever lists are meant. Due steps use ``FRAME_ROWS``
       only.
     - None needed

Review of the 1,200 MHz grade
-----------------------------

The plan of the 1,200 MHz grade was read once for faults at limits, mode
changes and budgets before the work began. Its six findings are answered
below, each with the run or test that shows the answer.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - ID
     - Finding
     - Severity
     - Answer
     - Run or test that shows it
   * - G1
     - The design descriptions give ``clk`` 0.888 ns, and sign-off runs the
       testbench and the power workload at the design description's period,
       so the grade's power would be read at 1,125 MHz against a 0.833 ns SDC.
     - high
     - Each grade level has its own design description
       (``designs/vfe_tile_1200.json``, ``designs/vfe_top_1200.json``) with
       ``clk`` at 0.833 ns.
     - Sign-off ``power`` of both grade levels at 0.833 ns: the tile's
       ``match_peak`` busy window runs from 7,217 to 8,945 ns, against 7,667
       to 9,507 ns at 0.888 ns (passed in ``release_1.2``).
   * - G2
     - Both grades' tiles are module ``vfe_tile``. With shared build paths the
       1,125 MHz top would read the faster tile's views, and ``levels`` could
       judge a top against the other grade's tile run.
     - high
     - ``make GRADE=1200`` builds in ``build/grade_1200`` with the grade's
       levels, and each top's ``[[macro]] vfe_tile`` names its own grade's
       views and tile run report.
     - Both grades built side by side from one fresh clone, and ``levels`` of
       each top read its own tile run (passed in ``release_1.2``: ``make signoff`` and ``make GRADE=1200 signoff`` side by side in one clone).
   * - G3
     - The tile drew 0.444% at peak against its 0.5% share, nearly all
       switching, and the SRAMs' stated power does not follow the clock.
     - medium
     - The grade's shares are tile 0.6% and top 1.8%, and the SRAMs count at
       their stated power scaled by 1,200/1,125, both from the grade's
       locked limits.
     - Sign-off ``ir`` of both grade levels and ``make ir-report`` at 1.25
       times peak (passed in ``release_1.2``: VDD 2.027% and VSS 1.860% of 3%).
   * - G4
     - A 650 ps maximum input delay leaves the tile's port paths 156 ps at
       0.833 ns, and a hold cell on a tile input would then stand on a path
       with under 60 ps of setup.
     - medium
     - The split was derived again from the grade's first top
       (``grade_1200_budgets``). A split by input group with 450 ps on the
       outputs made the top's route fail, so the maximum delays stay 650 ps
       and the minimum delays take the earlier of both grades' tops. Hold
       repair puts delay at the pin of the end that misses, and ``make
       hold-classes`` counts any hold cell ahead of a setup-critical fan-out.
     - Tile and top sign-off of the grade, and flat timing at SS and FF
       (passed in ``release_1.2``: flat +42.3 ps setup at SS and +4.1 ps hold at FF).
   * - G5
     - The SRAM address path from a late control register kept about 5 ps
       with the 30 ps lead at 0.888 ns, so it would miss by about 50 ps at
       0.833 ns.
     - medium
     - Measured first: on release 1.1's routed layout the path keeps
       +89.87 ps at 0.888 ns and +34.87 ps at 0.833 ns
       (``grade_1200_start``), so its few picoseconds were a figure of the
       global routes. The lead is derived for each grade in the
       specification's clock trees and stays 30 ps. No RTL change was made.
     - Grade top sign-off, with the SRAM address and read class in the start
       and release records (passed in ``release_1.2``: top +36.0 ps at SS; the SRAM class +89.96 ps, the address path from the mode register +93.8 ps).
   * - G6
     - The 888 in the crossings' and resets' bounds would survive in a copied
       SDC, and the locked limits cannot bound it because the shift mode
       keeps 10 ns bounds.
     - low
     - The SDCs take the period and the tile budgets from the grade's file
       (``constraints/grade_GRADE.tcl``), and every bound between ``clk``
       and ``reg_clk`` and on the resets names that period.
     - Sign-off ``sdc`` and ``constrained`` of both grade levels, and the
       early sign-off of both in CI (passed in ``release_1.2``, and CI's early sign-off of both grades).
