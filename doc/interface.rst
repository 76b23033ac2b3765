Agena-VFE interface
===================

Agena-VFE is the vision feature coprocessor of a machine-vision camera SoC. It
takes a frame of up to 4,096 columns from the ISP as eight 512-column stripes,
one pixel of each stripe per cycle, and returns corner features, binary
descriptors or descriptor matches to the processor. The host sets up and
starts one of three configurations through a request/acknowledge register
port on its own clock. This document gives everything that is seen at the
ports and registers. The implementation plan is in the specification.

Ports
-----

Every output is driven by a register next to its pin, and no path runs from an
input to an output. Every input is registered next to its pin except
``m_axis_tready``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Clock
     - Description
   * - ``clk``
     - 1
     - in
     -
     - Core clock, 1.125 GHz
   * - ``rst_n``
     - 1
     - in
     - async
     - Core reset, active low
   * - ``s_axis_tdata``
     - 64
     - in
     - ``clk``
     - Pixel stream data. Byte ``k`` is the pixel of stripe ``k``
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``clk``
     - Pixel stream valid
   * - ``s_axis_tlast``
     - 1
     - in
     - ``clk``
     - Last beat of a row (corner, descriptor) or of a descriptor (matching)
   * - ``s_axis_tuser``
     - 1
     - in
     - ``clk``
     - First beat of a frame or batch
   * - ``s_axis_tready``
     - 1
     - out
     - ``clk``
     - Pixel stream ready
   * - ``m_axis_tdata``
     - 64
     - out
     - ``clk``
     - Result stream data
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``clk``
     - Result stream valid
   * - ``m_axis_tlast``
     - 1
     - out
     - ``clk``
     - Marks the trailer beat
   * - ``m_axis_tready``
     - 1
     - in
     - ``clk``
     - Result stream ready
   * - ``reg_clk``
     - 1
     - in
     -
     - Register port clock, 200 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - Register port reset, active low
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - Request
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 8
     - in
     - ``reg_clk``
     - Byte address, word aligned
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - Write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - Acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - Read data, valid while ``reg_ack`` is high after a read
   * - ``reg_irq``
     - 1
     - out
     - ``reg_clk``
     - Interrupt, active high level
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in scan shift and capture, 0 in functional operation
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - Scan shift enable. It changes between shift and capture. The shift
       mode times it to every scan flip-flop on ``clk``, and bounds its setup
       into chain 29 (``reg_clk``) to one shift period without a hold check.
   * - ``scan_in``
     - 30
     - in
     - ``clk`` or ``reg_clk``
     - Scan chain inputs
   * - ``scan_out``
     - 30
     - out
     - ``clk`` or ``reg_clk``
     - Scan chain outputs

Both AXI4-Stream ports follow the AXI4-Stream protocol: a beat is transferred
in a cycle in which ``tvalid`` and ``tready`` are both high, and once
``m_axis_tvalid`` is high, ``m_axis_tdata`` and ``m_axis_tlast`` hold until
the beat is taken. ``s_axis_tready`` can fall without a transfer.

Clocks and resets
-----------------

``clk`` and ``reg_clk`` are asynchronous. All registers of the block are in
the ``clk`` domain except the register port's own side of the bridge.

Each reset is synchronized into its own domain by two flip-flops and acts
synchronously, so a reset takes effect within three cycles of its clock and
must be held for at least four cycles of that clock. The clock must run while
a reset is applied. Both resets must be asserted at power-up. ``clk`` must
never be slower than ``reg_clk``, because the register port relies on the core
side finishing a handshake within a few ``reg_clk`` cycles after a register
port reset.

A core reset (``rst_n`` low) alone does the following:

* ``s_axis_tready`` and ``m_axis_tvalid`` fall, and every stream, queue and
  run state is cleared. Registers return to their reset values.
* A record being sent on the result stream is cut. The processor sees
  ``m_axis_tvalid`` fall, possibly in the middle of a descriptor record, and
  no trailer for that run. The next beat after the reset is the first beat of
  a new run's output. A processor that sees the core reset must discard a
  record that has no trailer after it.
* A register request that arrives during the reset is held without an
  acknowledge and is executed after the reset ends. A request that was
  acknowledged before the reset is neither executed nor acknowledged again,
  even when ``reg_req`` is still high when the reset ends.

A register port reset (``reg_rst_n`` low) alone abandons the handshake in
flight: ``reg_ack`` and ``reg_irq`` fall and the register side returns to
idle. The core keeps running, and a write that the core has already taken
stays done. A request in flight when ``reg_rst_n`` falls is executed
once or not at all, depending on whether the core side has taken it, and the
host must read back what it needs to know. ``reg_irq`` reflects the core's status again within four
``reg_clk`` cycles after the reset ends.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready`` is low during a core reset. ``reg_ack`` is low from at most
three ``clk`` cycles and four ``reg_clk`` cycles after ``rst_n`` falls until
the core reset ends, and during a register-port reset.

Register port
-------------

The register port uses a four-phase handshake on ``reg_clk``:

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds all four until ``reg_ack`` is high.
#. The block executes the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
#. The host lowers ``reg_req``.
#. The block lowers ``reg_ack``. The host can raise ``reg_req`` again once
   ``reg_ack`` is low.

Every access is acknowledged, including a refused write and an access to an
unused address. Reads of unused addresses return 0, and writes to them have no
effect. A write to a read-only register has no effect and sets no error, and a
read of a write-only register returns 0.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x5646_0N00
     - [31:16] 0x5646, [15:8] ``HAMMING_UNITS``, [7:0] 0
   * - 0x04
     - ``COMMAND``
     - WO
     -
     - 0x1 start, 0x2 abort. Any other 32-bit value is ignored
   * - 0x08
     - ``CONFIG``
     - RW, C
     - 0
     - [1:0] configuration: 0 corner, 1 descriptor, 2 matching. A write of 3
       is stored, and a start with it is refused
   * - 0x0C
     - ``STATUS``
     - RO, W1C
     - 0
     - [0] busy (RO), [1] done (W1C), [2] error (W1C)
   * - 0x10
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [0] done, [1] error
   * - 0x14
     - ``FRAME_COLS``
     - RW, C
     - 4096
     - [12:0] frame width in columns, 1 to 4096
   * - 0x18
     - ``FRAME_ROWS``
     - RW, C
     - 1080
     - [11:0] frame height in rows, 1 to 4095
   * - 0x1C
     - ``CORNER_THRESHOLD``
     - RW, C
     - 20
     - [7:0] segment test threshold ``t``
   * - 0x20
     - ``SCORE_THRESHOLD``
     - RW, C
     - 1
     - [11:0] lowest score of a feature, 1 to 4095
   * - 0x24
     - ``MATCH_REFS``
     - RW, C
     - 2048
     - [11:0] references in a batch, 1 to 2048
   * - 0x28
     - ``LIST_ENTRY``
     - WO, C
     -
     - [27:16] row, [11:0] column of a listed feature
   * - 0x2C
     - ``LIST_CLEAR``
     - WO, C
     -
     - Any write empties the feature lists
   * - 0x30
     - ``LIST_COUNT``
     - RO
     - 0
     - [10:0] listed features in all regions

Registers marked C are configuration registers. A write to one of them while
``STATUS.busy`` is high is refused: the register keeps its value and
``STATUS.error`` is set. A write of a value outside a field's stated range is
refused in the same way. Bits outside the fields read as 0 and are ignored on
writes. ``reg_irq`` is high while (``STATUS.done`` and ``IRQ_ENABLE[0]``) or
(``STATUS.error`` and ``IRQ_ENABLE[1]``).

Commands
~~~~~~~~

Start (``COMMAND`` = 0x1) begins a run in the configuration that ``CONFIG``
holds and sets ``STATUS.busy``. A start while busy is refused with
``STATUS.error``. A start with ``CONFIG`` = 3 is refused in the same way. A
start leaves done and error as they are.

Abort (``COMMAND`` = 0x2) is accepted in every state. During a run it stops
the input (``s_axis_tready`` falls), discards every feature, descriptor and
match that has not reached the result stream's output stage, sends a trailer
with the aborted flag and clears ``STATUS.busy``. The output stage holds at
most three beats, and those still leave, whole records only: a descriptor
record whose header has reached it is finished with all its data beats before
the trailer. With no run, abort has no effect. The aborted trailer has the
short-frame flag and the dropped count at 0. Its length error flag covers the
frame or batch up to the abort, and its record count counts the frame's or
batch's records sent before it. An abort before a short frame's trailer has
been queued ends that frame with the aborted trailer, and the frame begun by
the cut gets none.

A run ends when its last trailer has been queued for the result stream.
``STATUS.busy`` then falls and ``STATUS.done`` is set. The trailer can still
wait for ``m_axis_tready``, and the records of a following run queue behind
it.

Requests that meet
~~~~~~~~~~~~~~~~~~

Register accesses are executed one at a time in the order in which they are
acknowledged, so no two meet. The cases in which a register access meets the
running block have these outcomes:

* A configuration write and the end of a run in the same cycle: the run's end
  takes effect first, so a write acknowledged after ``STATUS.busy`` has
  been read as 0 is never refused.
* A ``STATUS`` write that clears done or error in the cycle in which the
  block sets the same bit: the bit stays set.
* Abort in the cycle in which the run ends: the run ends normally and the
  abort finds no run.
* ``LIST_ENTRY`` beyond 128 entries in one region, or not after the region's
  last entry in raster order (row, then column): refused with
  ``STATUS.error``.

Pixel stream
------------

A row is always 512 beats, whatever the configured width. Byte ``k`` of beat
``t`` is frame column ``512k + t``. Bytes of columns at or beyond
``FRAME_COLS`` are ignored. ``s_axis_tlast`` is expected on beat 511 of every
row. A missing or misplaced ``s_axis_tlast`` sets the length error flag in the
frame's trailer, and the block keeps its own count of 512 beats a row.

A beat that carries ``s_axis_tlast`` anywhere but beat 511 of a row, or a beat
511 without it, is a length error. A row cut short by ``s_axis_tuser`` is not
a length error by itself.

``s_axis_tready`` is low while no run is active. After a start, the block
accepts and discards beats until one carries ``s_axis_tuser``, which is the
first beat of the first frame. A frame ends after ``FRAME_ROWS`` rows. A beat
with ``s_axis_tuser`` before that ends the current frame early: the frame gets
a trailer with the short-frame flag, and the beat begins a new frame of the
same run, which then continues. The run ends after the first frame that
reaches its full height. A short frame with ``R`` complete rows decides
features in rows 3 to ``R - 5``, as a frame of height ``R`` does, except that
row ``R - 4`` is not taken as 0: its centres that the cut row stepped keep
their scores (the centre at stripe column ``t - 3`` is stepped by beat ``t``).
The suppression decides each row within a few cycles, before it can know that
the row is cut. A short frame with no complete row returns only its trailer. In descriptor
configuration with ``FRAME_ROWS`` 1, the entries due before the cut are
served. The beat with ``s_axis_tuser`` that ends a frame is beat 0 of the next
frame. Beats after the run's last frame are not taken.

Corner configuration
--------------------

The block tests every pixel with the 16-point segment test, on the circle of
radius 3 (offsets ``(dx, dy)`` = (0,-3), (1,-3), (2,-2), (3,-1), (3,0),
(3,1), (2,2), (1,3), (0,3), (-1,3), (-2,2), (-3,1), (-3,0), (-3,-1),
(-2,-2), (-1,-3), in this circular order). With centre value ``c``, threshold
``t`` and circle values ``p_i``:

* ``p_i`` is bright if ``p_i > c + t`` and dark if ``p_i < c - t``.
* The pixel passes if nine or more circularly contiguous points are all
  bright, or all dark.
* The bright sum is the sum of ``p_i - c - t`` over the bright points, and
  the dark sum is the sum of ``c - p_i - t`` over the dark points.
* The score is the larger of the two sums if the pixel passes, and 0
  otherwise. Both sums take every bright or dark point, not only those of the
  contiguous arc. A score fits in 12 bits.

A pixel carries a score only if it is at least 3 rows from the top, 4 rows
from the bottom and 3 columns from the left and right frame edges (rows 3 to
``FRAME_ROWS`` - 5, columns 3 to ``FRAME_COLS`` - 4). All other pixels
have score 0.

A pixel is a feature if its score is at least ``SCORE_THRESHOLD``, greater
than the scores of its neighbours in the row above and to its left, and
greater than or equal to the scores of its neighbours to its right and in the
row below. Neighbours outside the frame count as score 0.

Features are returned in raster order, one corner record each. The frame is
divided into eight queue regions of 512 columns: region ``s`` holds columns
``512s - 2`` to ``512s + 509``. At most 48 features of one row are kept in
one region, the ones with the lowest columns. The rest are dropped and counted
in the trailer.

The input can pause (``s_axis_tready`` low) while the result stream is slow.
With ``m_axis_tready`` always high and at most 48 features in each region of
each row, the block accepts one beat every cycle, except after a short frame,
when the input pauses until that frame's trailer has been queued.

Descriptor configuration
------------------------

The host lists features with ``LIST_ENTRY`` before the start. Each entry
goes to the list of the region that holds its column. Region ``s`` holds
columns ``512s + 7`` to ``512s + 518``, except that region 0 begins at column
0 and region 7 ends at column 4095, so an entry at column ``c`` goes to region
0 if ``c < 7`` and to region ``(c - 7) / 512`` otherwise. Each region's list
is written in raster order, up to 128 entries. A host that writes its whole
list in frame raster order (row, then column) always meets this rule. One that
writes stripe by stripe must write region by region instead, or the first
entry at columns ``512s + 512`` to ``512s + 518`` of a later row is
refused. A run serves every entry and leaves the lists in place, so the same
lists serve the next run. A corner run, a write to ``LIST_CLEAR`` or a core
reset empties them.

For an entry at row ``r`` and column ``c``, the block computes 256 binary
comparisons on the 15 x 15 window centred on it. Bit ``k`` of the descriptor
is 1 if the pixel at offset ``A_k`` is less than the pixel at offset
``B_k``. The pairs ``(A_k, B_k)`` are offsets in -7 to 7 in both axes, fixed
by the pair table of the specification.

An entry gets no descriptor, and its header carries the edge flag, if its
window leaves the frame: ``r < 7``, ``r > FRAME_ROWS - 8``, ``c < 7`` or
``c > FRAME_COLS - 8``. Windows that cross a stripe edge inside the frame are
served like any other.

In this configuration every complete row has 526 steps. Steps 0 to 511 take
the row's beats, and steps 512 to 525 follow beat 511 and take no beat. The
input pauses during them (``s_axis_tready`` can fall), and they are made
whatever the input does next, also before a beat with ``s_axis_tuser`` and
after the frame's last row. Like every other step they wait while an entry is
served, and serving waits for the result stream, so ``m_axis_tready`` low
delays them and loses nothing. A row cut short by ``s_axis_tuser`` has no
steps after it. Corner and matching runs have no such steps.

The block serves each region's list in order. An entry of region ``s`` is
due at step ``c - 512s + 7`` (7 to 525) of row ``min(r + 7, FRAME_ROWS -
1)``, at which the window is centred on it, and is served at the first step
at or after that at which it heads its list. Each region serves at most one
entry a step. Records leave in the order of the steps at which their entries
are served, and at one step in region order. Every entry without the edge flag
is served at its due step. Only entries clamped to the last row can be served
later, and those carry the flag. The input pauses while the block makes the
comparisons. Entries not served when the frame's last step has been made are
served after it, all flagged: region 0's remaining entries in list order, then
region 1's, and so on to region 7. After a short frame, the entries that were
not served before it ended are counted as dropped, and the next frame serves
the whole lists again. Due steps use ``FRAME_ROWS``, and edge flags
``FRAME_ROWS`` and ``FRAME_COLS``. An entry at a row or
column beyond the frame is accepted by ``LIST_ENTRY`` and returned with the
edge flag.

An abort during the steps after a row ends them, and the run ends with its
aborted trailer as at any other step. A core reset during them clears them
with the rest of the run state, and empties the lists, as a core reset
returns every register to its reset value. After an abort the next run starts
at a new frame with the same lists.

Matching configuration
----------------------

A batch arrives on the pixel stream: first ``8 x HAMMING_UNITS`` query
descriptors, then ``MATCH_REFS`` reference descriptors, four beats each, with
bits 0 to 63 in the first beat. ``s_axis_tuser`` marks the batch's first
beat and ``s_axis_tlast`` the fourth beat of each descriptor. The block stores
the references and then compares every query with every reference, one
reference a cycle against all queries. In matching, a beat that carries
``s_axis_tlast`` anywhere but the fourth beat of a descriptor, or a fourth
beat without it, is a length error.

For each query the block returns the smallest and second smallest Hamming
distance with the references' indices (their order in the batch, from 0). A
reference replaces the best only if its distance is smaller than the best's,
and the second only if smaller than the second's, so of equal distances the
lower index ranks first. A reference that replaces the best moves the old
best to second place. With one reference, the second distance reads 511
and its index 2047. One match record per query leaves in query order after the
last comparison. With ``m_axis_tready`` high, the first match record leaves at
most ``MATCH_REFS`` + 24 cycles after the batch's last beat. A batch cut short by ``s_axis_tuser`` returns only its
trailer, with the short flag, and the beat begins the next batch of the run.

Result stream
-------------

Every record is one or more 64-bit beats. Every frame or batch, and every
aborted run, ends with a trailer, and only the trailer carries
``m_axis_tlast``.

.. list-table:: Records
   :header-rows: 1

   * - Record
     - Beats
     - Fields
   * - Corner feature
     - 1
     - [63:60] 0x1, [59:48] row, [47:36] column, [11:0] score
   * - Descriptor header
     - 1
     - [63:60] 0x2, [59:48] row, [47:36] column, [0] edge flag
   * - Descriptor data
     - 4, after a header without the edge flag
     - beat ``j`` holds descriptor bits ``64j + 63`` to ``64j``
   * - Match
     - 1
     - [63:60] 0x4, [59:54] query, [53:45] best distance, [44:34] best
       index, [33:25] second distance, [24:14] second index
   * - Trailer
     - 1
     - [63:60] 0xF, [59:58] configuration, [57] aborted, [56] short frame,
       [55] length error, [47:40] sequence, [39:20] record count, [19:0]
       dropped count

Unnamed bits are 0. The sequence is 0 in the first trailer after a core reset
and counts trailers modulo 256. The record count is the number of records of
the frame or batch, a descriptor counting once with its data beats. The
dropped count holds the features over the cap (corner) or the entries not
served in a short frame (descriptor), and is 0 in matching. Counts
saturate at their field's largest value.

Test ports
----------

In functional operation ``test_mode`` and ``scan_en`` are 0. For scan,
``test_mode`` is 1, which keeps every gated clock running and takes both
resets straight from their pins. ``scan_en`` selects shift. Chains 0 to 23
belong to the tiles (chain ``3s + j`` is chain ``j`` of tile ``s``), chains
24 to 28 hold ``clk`` registers of the top and chain 29 the ``reg_clk``
registers. Each chain holds registers of one clock only.

Tile ports
----------

``vfe_tile`` is placed eight times, as ``u_tile0`` to ``u_tile7``. Every tile
port is registered inside the tile, and every top end of a tile net is a
register in the top. All inputs are in the ``clk`` domain and sampled at the
rising edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``clk``, ``rst_n``
     - 1
     - in
     - Core clock, synchronized core reset (active low, synchronous)
   * - ``test_mode``, ``scan_en``
     - 1
     - in
     - As at the top
   * - ``scan_in``, ``scan_out``
     - 3
     - in, out
     - The tile's scan chains
   * - ``mode_corner``, ``mode_descriptor``, ``mode_matching``
     - 1
     - in
     - Configuration of the run, static during a run
   * - ``corner_threshold``
     - 8
     - in
     - Segment test threshold, static during a run
   * - ``col_valid``
     - 1
     - in
     - Window step: shift in ``col_pixels``
   * - ``col_row_start``
     - 1
     - in
     - With ``col_valid``: the step is stripe column 0 of a row (step 0)
   * - ``col_pixels``
     - 120
     - in
     - Column of the step: byte ``i`` is line ``y - 14 + i`` (byte 14 is the
       live pixel of row ``y``). At steps 512 to 525 of a descriptor run it
       is column ``t - 512`` of the next stripe, with the same lines
   * - ``apron_pixels``
     - 56
     - in
     - Bytes 8 to 14 of the left neighbour's ``col_pixels`` in the same step
       (0 for tile 0)
   * - ``score_valid``, ``score``
     - 1, 12
     - out
     - Score of the centre at row ``y - 4``, stripe column ``t - 3``, exactly
       ``TILE_SCORE_LATENCY`` cycles after its ``col_valid``, in corner
       configuration
   * - ``desc_start``
     - 1
     - in
     - Compute the descriptor of the window centred at row ``y - 7``, stripe
       column ``t - 7`` of the last step
   * - ``desc_valid``, ``desc_bits``
     - 1, 32
     - out
     - Eight beats of 32 descriptor bits, lowest bits first, within
       ``TILE_DESC_LATENCY_MAX`` cycles of ``desc_start``
   * - ``match_clear``
     - 1
     - in
     - Set every unit's best two to distance 511, index 2047
   * - ``query_load``, ``query_unit``
     - 1, 2
     - in
     - Load ``ref_data`` as the query of unit ``query_unit``
   * - ``ref_valid``, ``ref_index``, ``ref_data``
     - 1, 11, 256
     - in
     - Broadcast reference and its index
   * - ``result_select``
     - 2
     - in
     - Unit whose result ``result_data`` gives
   * - ``result_data``
     - 40
     - out
     - [39:31] best distance, [30:20] best index, [19:11] second distance,
       [10:0] second index, of ``result_select`` from
       ``TILE_RESULT_LATENCY`` cycles before. It includes every reference
       given at least ``TILE_MATCH_LATENCY`` cycles before the select.

The latencies are ``TILE_SCORE_LATENCY`` = 8, ``TILE_DESC_LATENCY_MAX`` =
16, ``TILE_MATCH_LATENCY`` = 10 and ``TILE_RESULT_LATENCY`` = 2 cycles.

Step ``t`` of a row counts from the step with ``col_row_start``. In
descriptor configuration the top gives each tile 14 more steps after step 511
(``t`` = 512 to 525), without ``col_row_start``, which bring in the first 14
columns of the next stripe. The tile steps and computes at them as at any
other step, so ``desc_start`` there serves stripe columns 505 to 518, which
are frame columns ``512s + 505`` to ``512s + 518`` of tile ``s``. Tile 7
receives zero columns at these steps. The top never steps a tile between
``desc_start`` and the eighth ``desc_valid`` beat, and never loads a query or clears while references are
in flight. The latencies are constants of the RTL's package.

Results after a reset
~~~~~~~~~~~~~~~~~~~~~

A core reset reaches each tile on its ``rst_n``. While it is low, every Hamming
unit's best two are set to distance 511, index 2047, as ``match_clear`` sets
them, and the references in flight are dropped. ``result_data`` has no reset.
It keeps its last value through the reset, and after it until ``mode_matching``
is high again (after power-up that value is unknown). From then on it gives the
selected unit's best two with the usual latency, so a unit read before any
reference reads all ones (0xFF_FFFF_FFFF), and a batch sent after the reset
without a ``match_clear`` is ranked from 511 and 2047.

Mutants that the testbench leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's draw of mutants in the tile leaves three that the testbench does not
catch. The table gives what the tile's ports show with each of them in place of
the RTL. The tile's clock gate unit bench (``make unit-benches``) fails on the
first and the third, and ``make formal-mutants`` proves that the second changes
no output while ``test_mode`` is low.

.. list-table::
   :header-rows: 1

   * - Mutant
     - What the tile's ports show
   * - Unit 2's best-result clock gate without its reset term (``!rst_n`` stuck
       at 0 in ``best_enable``)
     - A reset with no reference at the end of the unit's pipeline leaves unit 2's
       best two as they were. ``result_data`` for unit 2 then shows the results
       from before the reset instead of all ones, and a batch without a
       ``match_clear`` is ranked against them. A reference at the end of the
       pipeline when the reset acts opens the gate, and the unit is emptied as in
       the RTL. The top clears the units at the first beat of every batch and
       reads them only after its last comparison, so its ports are unchanged.
   * - Unit 2's second index loaded without ``stage_valid[3]`` (stuck at 1 in
       the second-rank condition, for ``second_index`` alone)
     - Nothing while ``test_mode`` is low. The best-result gate opens only for
       a valid reference, a clear or a reset, and a clear or a reset takes the
       first branch. With ``test_mode`` high every gate is open, and in a cycle
       without a valid reference in which the distance at the end of the
       pipeline beats the second, unit 2's second index takes the index there,
       which ``result_data`` then shows. ``test_mode`` is high only for scan.
   * - Pixel bus gate always open (``u_pixel_gate`` enable stuck at 1)
     - In the RTL the tile takes ``col_pixels`` and ``apron_pixels`` only at a
       rising edge that follows a cycle with ``mode_corner`` or
       ``mode_descriptor`` high, and a step at any other time shifts in the
       column taken last. With the mutant such a step shifts in the column on
       the bus, so the scores and descriptors of the windows that hold it
       change. These steps come in the first cycle of a run or outside corner
       and descriptor runs. The top sets the mode several cycles before a run's
       first step, and a column stepped outside a run reaches no score or
       descriptor there, because each row starts with ``col_row_start`` and a
       descriptor is served only from step 14 of its row. Its ports are
       unchanged.
