Agena-VFE design review
=======================

Before design work the plan of Agena-VFE was worked through concrete cases to
find faults that could be shown, each with its failing case. The table keeps
every finding, what was done about it, and the testbench run or sign-off step
that covers it. Findings R1 to R11 came from the first pass over the plan and
S1 to S5 from a second pass after the corrections. The fixes are part of
Agena-VFE specification and Agena-VFE interface. Testbench runs are selected
with ``+test=NAME``.

The status column says what has run, and it is updated as runs complete.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 15 10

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
       queue (now 16 free entries, see S1).
     - ``dense_rows``
     - written, not yet run
   * - R2
     - Tile ``s``'s centre -3 is decided after its centres -2 to 508, so a
       feature at frame column 1534 entered queue 2 before one at column 1100.
     - high
     - Queue ``s`` holds frame columns ``512s - 2`` to ``512s + 509``, so tile
       ``s``'s centre -3 goes to queue ``s - 1`` after its column 508.
     - ``stripe_edges``
     - written, not yet run
   * - R3
     - With ``m_axis_tready`` registered first, a beat offered while
       ``tready`` toggles is sent twice or lost.
     - high
     - ``m_axis_tready`` drives the output register's load enable and a
       two-entry skid buffer directly.
     - ``result_backpressure``
     - written, not yet run
   * - R4
     - Suppression that steps only on input beats holds a decided feature
       through a ``tvalid`` gap. With 40 idle cycles the feature enters its
       queue 42 cycles after its last score, against the bound of 5.
     - high
     - Only the line buffers and windows step on beats. Everything after the
       window runs every cycle on valid bits.
     - ``input_gaps``, and an assertion of the 5-cycle bound inside the
       suppression unit
     - written, not yet run
   * - R5
     - A dark frame, a frame of seven rows or an empty descriptor list gives no
       record, so no beat carries ``m_axis_tlast`` and the processor merges
       two frames. A core reset can cut a descriptor record in half.
     - medium
     - Every frame, batch and aborted run ends with a trailer, and only the
       trailer carries ``tlast``. The interface states what a cut record looks
       like.
     - ``empty_frames``, ``core_reset``
     - written, not yet run
   * - R6
     - A listed feature within 7 columns of an interior stripe edge gets no
       descriptor, 98 of 4,096 columns.
     - medium
     - None. A window across the edge needs a fifteenth line or about 1,700
       bits of side storage per tile. The limit is specified, and each such
       entry comes back flagged.
     - ``descriptor``
     - written, not yet run
   * - R7
     - A frame that restarts early (``tuser`` after 700 of 1,080 rows), or a
       processor that never takes results, leaves the block busy with the
       core reset as the only way out.
     - medium
     - An abort command is accepted in every state. An early ``tuser`` ends
       the frame with the short-frame flag.
     - ``abort_restart``, ``empty_frames``
     - written, not yet run
   * - R8
     - A descriptor list of more than 128 - 65 entries in one stripe leaves
       the queue below the stop margin from the start, so ``s_axis_tready``
       never rises.
     - medium
     - The stop rule applies only in corner configuration.
     - ``descriptor`` (128 entries in one stripe)
     - written, not yet run
   * - R9
     - Bumps alternate VDD and VSS along each column, so an M9 strap aligned
       with a bump column runs through pads of both nets.
     - medium
     - VDD and VSS M9 straps in pairs between the pad columns, a short stub
       from each pad, and sources under the pads.
     - Top-level grid and IR sign-off, and the floorplan check on the placed
       top (``scripts/check_floorplan.py``)
     - not yet run
   * - R10
     - With four Hamming units the north tile row is 377 um wide, but only
       370 um lie west of the keep-out on a 440 um die, and the west part
       leaves 75 um of height unused.
     - medium
     - The die is derived from the measured tile, the keep-out and the
       margins (about 455 x 350 um with four units, estimate), and the spare
       height holds a logic row.
     - Floorplan check on the placed top (``scripts/check_floorplan.py``)
     - not yet run
   * - R11
     - Claimed case: port registers at a balanced clock latency of about
       430 ps miss the 445 ps output budget.
     - none
     - Not a fault. Port budgets count from the mean clock arrival at the
       port registers, so the tree's latency cancels. The specification says
       so.
     - Port budgets and port-register skew in the routed top's timing
       sign-off
     - not yet run
   * - S1
     - On a dense frame with 48 features in every queue region and row, the
       stop at 49 + 16 free entries halts the input in every row, and corner
       mode falls to about 6.4 pixels a cycle (estimate).
     - high
     - In corner configuration the input stops only while a queue has fewer
       than 16 free entries. Two full rows fit, and a queue that stops the
       input holds a complete row, so the merger can always drain it.
     - ``dense_rows`` (``FIGURE dense_pixels_per_cycle``)
     - written, not yet run
   * - S2
     - Listed features near stripe edges get no descriptor, although a
       fifteenth line would fit in the spare bits of the line-buffer words
       (240 of 256).
     - medium
     - Not fixed. The limit is kept and specified, and the fifteen-line
       variant, which needs an input hold after every row, is listed as an
       open improvement.
     - ``descriptor`` (flagged stripe-edge entries)
     - written, not yet run
   * - S3
     - A short core reset during a register handshake clears the core's
       acknowledge, so the command that was already acknowledged executes
       again when the reset ends.
     - high
     - The core-side acknowledge, read-data and request synchronizer
       registers are not cleared by the core reset, and the acknowledge clears
       only when the synchronized request is low. Requests not yet
       acknowledged wait through the reset.
     - ``core_reset``
     - written, not yet run
   * - S4
     - After an abort or a core reset in mid-frame, the first pixel of the
       next run is undefined.
     - medium
     - ``s_axis_tready`` is low while no run is active, and after a start the
       block accepts and drops beats until one carries ``s_axis_tuser``.
     - ``abort_restart``
     - written, not yet run
   * - S5
     - The stream format of frames narrower than 4,096 columns is undefined.
     - medium
     - Stripes always have 512 columns and rows 512 beats. Bytes beyond
       ``FRAME_COLS`` are ignored, and scores are masked at the configured
       right edge in whichever tile's stream holds it.
     - ``narrow_frame``
     - written, not yet run
