Agena-VFE specification
=======================

Agena-VFE is the vision feature coprocessor of a machine-vision camera SoC,
built in ASAP7 for a core clock of 1.125 GHz. It takes frames of up to 4,096
columns from the ISP as eight stripes of 512 columns and returns corner
features, binary descriptors or descriptor matches to the processor. The block
has two levels. The tile ``vfe_tile`` is a logic-only hardened partition that
holds a 15 x 15 pixel window and its arithmetic, and it is placed eight times.
The top ``vfe_top`` holds the 24 SRAM macros, the stripe line buffers,
non-maximum suppression, the feature queues, the merger and the register
block. The block is planned at about 225,000 cells, 8 x 26,000 in the tiles
and 17,000 in the top (estimates until the first synthesis).

What the host and the processor see at the ports and registers is given in
Agena-VFE interface, and this document does not repeat it. Here you find how
the block produces that behaviour, and the sizes and margins that the RTL, the
constraints and the layout scripts must meet. The specification's limits for
sign-off are kept in ``signoff/vfe_tile.limits.toml`` and
``signoff/vfe_top.limits.toml``. Which tool runs each step of the flow is
listed in ``tools/README.rst``.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Notes
   * - Top level
     - ``vfe_top``
     - Holds the macros and the tile instances ``u_tile0`` to ``u_tile7``
   * - Tile level
     - ``vfe_tile``
     - Logic only. Parameter ``HAMMING_UNITS``, 2 to 4, planned 3
   * - Core clock
     - ``clk``
     - 0.888 ns in mode ``func``, 10 ns in mode ``shift``
   * - Register clock
     - ``reg_clk``
     - 5.0 ns in ``func``, 10 ns in ``shift``, asynchronous to ``clk``
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - Active low, one for each clock domain
   * - Modes
     - ``func``, ``shift``
     - Capture is timed by ``func``

The core clock is constrained at 0.888 ns (1.126 GHz), so the design closes
slightly above its target. Setup uncertainty is 27 ps and hold uncertainty
8 ps in every mode. Setup signs off at SS (0.63 V, 100 C) with 5% OCV, and
hold at SS and FF. The constraint files are written in ps and fF, as the ASAP7
libraries are. The ASAP7 SRAM macro models are characterized at a typical
corner only, so every timing figure through a macro pin is an estimate.

Port constraints
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Budget
   * - Core clock and reset
     - ``clk``, ``rst_n``
     - south
     - ``rst_n`` asynchronous, synchronized inside
   * - Pixel stream in
     - ``s_axis_*``
     - west
     - 400 ps in and out (``func``)
   * - Result stream out
     - ``m_axis_*``
     - south
     - 445 ps in and out (``func``)
   * - Register port
     - ``reg_*``
     - south
     - 2.0 ns in and out on ``reg_clk`` (``func``)
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 3.0 ns in and out (``shift``)

Input and output delays have a minimum of 0 ps. Every input is driven by
``BUFx2_ASAP7_75t_L`` and every output is loaded with 10 fF. A budget counts
from the mean clock arrival at the port registers, so the clock tree's latency
is not part of it, and every port register must lie within 30 ps of that
mean. Every output is driven by a register next to its pin, and every input
except ``m_axis_tready`` goes straight into one. A pixel input therefore has
888 - 400 - 27 = 461 ps from its pin to its register, and a result output
has 888 - 445 - 27 = 416 ps from the clock to its pin. ``m_axis_tready``
drives the load enable of the result stream's output register and its
two-entry skid buffer directly, as AXI4-Stream requires, and it has the same
416 ps to reach them.

The register port crosses between ``reg_clk`` and ``clk`` only through the
bridge. The request and acknowledge paths into the first flop of each two-flop
synchronizer are not timed, because the synchronizer resolves them. The address, the write data and the read data are held by the
protocol while the synchronized request or acknowledge that qualifies them is
in flight, so these paths are given a maximum delay of one core period
(888 ps) instead of a clock relation.

Data flow
---------

The host writes the configuration through the register port, selects one of
the three configurations (corner, descriptor, matching) and starts it. The
block works at two rates. The line buffers and the tile windows step once for
each accepted input beat, and hold while a tile makes descriptor comparisons.
Everything after the window (segment test, score, suppression, queues, merger,
output) runs every cycle on valid bits, so a pause in the input never delays a
decision. After the last beat of a frame the top inserts flush steps until
every feature has left.

The eight stripes step together, because byte ``k`` of every beat is the
pixel of stripe ``k``. A row is always 512 beats and a stripe always 512
columns, whatever ``FRAME_COLS`` holds (Agena-VFE interface, section Pixel
stream). The line buffers and windows process the bytes beyond the configured
width like any others, and the top forces to zero every score that the
interface defines as zero (see Suppression below). A listed feature whose
window would reach those bytes is flagged, so they never reach a result.

Line buffers
~~~~~~~~~~~~

Each stripe has one single-port 256x256 macro (``fakeram7_256x256``) that
holds its fourteen previous lines. A word holds two columns of all fourteen
lines, 14 x 2 x 8 = 224 of its 256 bits, and 512 / 2 = 256 words fill the
macro's depth. Because one word serves two beats, the single port can
alternate between reading a word and writing it back with the oldest line
dropped and the two new pixels added. The word read and the live pixel form
the 15-pixel column of the step, which the top registers and sends to the tile
as ``col_pixels`` (15 x 8 = 120 bits). Bytes 8 to 14 of the column of stripe
``s - 1`` go to tile ``s`` as ``apron_pixels`` (7 x 8 = 56 bits), and tile 0
receives zeros. In matching configuration the same eight macros hold the
references, 8 x 256 words of 256 bits, which is the 2,048 descriptors of a
full batch.

A line store of one line less than the window height, plus the live pixel, is
what lets a window operation run at the input rate without a frame memory.
Section 3.1.2 of *Design of the Preprocessing and Peripheral Modules of an
Infrared Image Information Processing System* builds its median filter on the
same arrangement.

Tile
~~~~

The tile follows the window model of *Research on a Reconfigurable VLSI
Architecture for Space-filtering Operations* (sections 2 and 3.1). In that
model a window operation is a scalar function applied to every pixel of the
window, followed by a reduction function, and the hardware is a scalar stage
feeding a reduction tree in two pipelined steps (section 3.2). Each
configuration of the tile maps onto it as follows.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Scalar stage
     - Reduction
   * - Corner
     - Compare each of the 16 circle points with ``c + t`` and ``c - t`` and
       form its excess beyond the threshold
     - Contiguity test over the 16 bright and dark flags, adder trees of the
       two excess sums, the larger of the two
   * - Descriptor
     - Compare the two pixels of each of 32 pairs
     - None. The 32 bits are the result, as for the difference operations in
       Table 1 of that paper
   * - Matching
     - XOR of the query and reference bits
     - Popcount tree, then the best-two compare

The window is 15 columns of 15 lines (1,800 bits) and shifts by one column on
each ``col_valid``. The tile contract, with its latencies, is in Agena-VFE
interface, section Tile ports.

**Corner.** At step ``t`` of row ``y`` the tile tests the centre at row
``y - 4`` and stripe column ``t - 3``, whose circle lies on lines ``y - 7``
to ``y - 1``. It delivers one score a cycle, ``TILE_SCORE_LATENCY`` (8)
cycles after the step. Centres -3 to 2 need up to six columns left of the
stripe edge. They come from a side window of six columns by seven lines
(6 x 7 x 8 = 336 bits), which is loaded from the apron during the last six
steps of the previous row. At those steps the apron carries lines ``y - 7``
to ``y - 1`` of the neighbour's last six columns, which are exactly the lines
that row ``y`` needs. A tile therefore covers stripe columns -3 to 508, and
the last three columns of stripe ``s`` are scored by tile ``s + 1``.

**Descriptor.** At each listed feature the top holds the pixel pipeline and
raises ``desc_start``. The tile makes 256 comparisons on the window centred at
row ``y - 7`` and stripe column ``t - 7``, 32 in each of eight cycles. An
eight-way select picks the group's fixed pairs from a group counter and is
registered before the compare. Cycle ``g`` gives descriptor bits ``32g`` to
``32g + 31``. When several stripes serve an entry at the same step, they
compare in parallel and their records leave in stripe order.

The pair table is generated by ``model/gen_pairs.py`` with a fixed seed and
committed as ``rtl/vfe_pairs_pkg.sv``, with the same table for the reference
model. It has 256 entries. Each entry is a pair of window offsets
``(A_k, B_k)`` with both coordinates in -7 to 7, drawn from a Gaussian with a
standard deviation of 3 pixels in integer arithmetic and clipped to the
window. No entry compares a point with itself, and no pair appears twice in
either order. The package stores each coordinate as a 4-bit window position,
0 to 14. Bit ``k`` of a descriptor is 1 when the pixel at ``A_k`` is less than
the pixel at ``B_k``. To change the table you rerun the script, never edit the
package.

A listed feature within seven columns of a stripe edge gets no descriptor and
comes back flagged. Its window needs all fifteen lines of up to seven of the
neighbour's columns, and the tile receives only seven lines of its neighbour
on the apron. At each of the seven interior edges this loses stripe columns 505
to 511 on one side and 0 to 6 on the other, 7 x 14 = 98 of 4,096 columns.
Serving these features inside the tile would cost 2 x 7 x 15 x 8 = 1,680
bits of side storage in every tile. A cheaper way is noted under Open
improvements.

**Matching.** Each tile has ``HAMMING_UNITS`` units (planned 3, so a batch
has 24 queries). A unit holds one 256-bit query, loaded over ``ref_data`` with
``query_load`` and ``query_unit``. Every cycle it XORs its query with the
broadcast reference, reduces the 256 bits by carry-save compression in three
stages, and in a fourth stage adds the result and compares it with its best
two distances. The Hamming units are the densest and hardest-switching logic
of the tile, and the tile's power straps are denser over them.

Suppression
~~~~~~~~~~~

The suppression unit (``vfe_nms``) takes the eight score streams. It first
forces to zero every score that the interface defines as zero (Agena-VFE
interface, section Corner configuration): columns below 3 and from
``FRAME_COLS - 3`` on, the first 3 rows and the last 4 rows. The right-edge
mask applies in whichever tile's stream carries the column, which is tile
``s + 1`` when the edge falls in the last three columns of stripe ``s``.

A score is a feature when it reaches ``SCORE_THRESHOLD`` and beats its eight
neighbours under the interface's tie rule. The two previous score lines of each
stripe are kept in a 256x64 macro (``fakeram_256x64``). A word holds two
columns of both lines with each 12-bit score in a 16-bit field,
2 x 2 x 16 = 64 bits, and 512 / 2 = 256 words again fill the depth, so one
port alternates read and write-back as in the line buffers. Centres next to a
tile edge are decided with edge registers once the neighbour tile's score has
arrived. A feature is written to its queue at most 5 cycles after the last
score of its 3 x 3 neighbourhood is registered at the top, whatever the input
does meanwhile. This is the specification's bound, and an assertion inside the
unit checks it on every feature.

Feature queues and merger
~~~~~~~~~~~~~~~~~~~~~~~~~

Each stripe has a queue in a 1R1W 128x64 macro (``fakeregfile_128x64``), one
64-bit entry for each feature or end-of-row marker. Queue ``s`` holds frame
columns ``512s - 2`` to ``512s + 509``. These are tile ``s``'s centres -2 to
508 and tile ``s + 1``'s centre -3, which is decided in the same step as tile
``s``'s centre 508 (only one of the two can be a feature). Each queue
therefore fills in raster order. After each row the suppression writes an
end-of-row marker into all eight queues in the same cycle. A queue keeps at
most 48 features of a row, and the marker counts the ones dropped beyond that.
In descriptor configuration the same macros hold the host's feature lists, up
to 128 entries a stripe.

The merger (``vfe_merger``) returns features in raster order, row by row and
stripe by stripe, one a cycle, and it leaves a queue only at its end-of-row
marker. Each queue has a prefetched head register and a registered empty flag,
so choosing the next queue and advancing its read pointer fit in one cycle.

**Queue depth and input stop.** A row of one queue takes at most
48 + 1 = 49 entries. While the merger drains one row, the next row arrives, so
a queue must hold two full rows (98 entries) without stopping the input. In
corner configuration ``s_axis_tready`` falls while any queue has fewer than 16
free entries, that is while it holds more than 128 - 16 = 112 entries. The
rule does not apply in the other configurations, where the queues hold the
host's lists.

The 16 entries cover what is still in flight when the input stops. Two
features are never adjacent in a row, because a feature must beat its left
neighbour and at least equal its right one. A queue therefore gains at most
one feature every two cycles, plus one marker. From the input pin to the queue
write the planned pipeline is about 18 cycles (pin register 1, line-buffer read
2, column register 1, tile 8, score register 1, suppression at most 5), and
the stop needs 2 more cycles to reach the pin, so about 20 cycles of input are
in flight (estimate, replaced by the count from the RTL). In 20 cycles a queue
gains at most 10 features and 1 marker. The margin of 16 holds for any
in-flight depth up to 30 cycles (15 features and 1 marker).

The first version of the plan stopped the input below 49 + 16 = 65 free
entries. On a dense frame with 48 features in every queue region and row, the
last queues in merger order still hold their previous row when the new row
passes 14 entries, so the input stops in every row. Corner mode then falls to
about 6.4 pixels a cycle, and lower when the features crowd the start of the
row (estimate from a cycle count of the queues). With the present rule a queue holds at most the row
being drained and the row arriving, 98 entries, and the merger needs at most
8 x 49 = 392 cycles for a row that arrives in 512. The input therefore never
stops on such a frame while ``m_axis_tready`` stays high. The testbench run
``+test=dense_rows`` measures it.

The block cannot deadlock on the stop. A queue that stops the input holds more
than 112 entries, which is more than two rows can fill, so it already holds an
entry of a third row and the marker of the second. All stripes step on the
same beats and every marker enters all queues in the same cycle, so every
queue has then completed every row up to that second row. The row the merger
is on is one of these, because no queue holds an entry of a row that the merger
has finished. The merger can therefore drain complete rows without new input until the
stopping queue holds 112 entries or fewer.

Reference broadcast
~~~~~~~~~~~~~~~~~~~

The broadcast unit (``vfe_ref_bcast``) reads one reference a cycle from the
line-buffer macros and sends it to all tiles as ``ref_data`` (256 bits) with
``ref_index`` and ``ref_valid``. It selects one macro's output with an AND-OR
in two registered stages along the macro bank, followed by one register before
the tiles. Queries are loaded over the same bus. Every tile sees every
reference, so the block compares 8 x ``HAMMING_UNITS`` queries (24 with three
units) against one reference a cycle.

Register block and bridge
~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``clk`` domain. The bridge carries the four-phase
handshake of Agena-VFE interface, section Register port. The ``reg_clk`` side
registers the port's pins. The request passes through a two-flop synchronizer
(``vfe_sync``) into the ``clk`` domain. The core executes the access once,
when the synchronized request is high and its own acknowledge register is
low, and it captures read data in its read-data register as it sets the
acknowledge. The acknowledge returns through a two-flop synchronizer to the
``reg_clk`` side, which drives ``reg_ack`` and ``reg_rdata`` from registers.
The read data needs no synchronizer because it is held while the acknowledge
is high. Chapter 3 of *Research and Implementation of an ASIC-Based Camera
Image Preprocessing System* uses the same two-flop synchronizer and feedback
of the request between clock domains (its Figures 3.18 to 3.20).

The core-side acknowledge and read-data registers and the request
synchronizer are not cleared by the core reset. The acknowledge clears only
when the synchronized request is low, and no access executes while the core is
in reset. A short core reset during a handshake therefore never executes an
acknowledged command twice, even when ``reg_req`` is still high as the reset
ends. A request that has not been acknowledged waits through the reset and
executes after it. The ``reg_clk`` side holds ``reg_ack`` low while the core
reset, synchronized into ``reg_clk``, is active, so the port acknowledges
nothing while the logic behind it is in reset. The registers without a reset
take a defined value within three ``clk`` cycles once the request from the
``reg_clk`` side is low, as it is after a register-port reset.

Stream control
~~~~~~~~~~~~~~

The input control applies the rules of Agena-VFE interface, section Pixel
stream. ``s_axis_tready`` is low while no run is active. After a start the top
accepts beats and drops them until one carries ``s_axis_tuser``, so a run that
follows an abort or a core reset in mid-frame always begins on the first pixel
of a frame. The top keeps its own count of 512 beats a row. A beat with
``s_axis_tuser`` before the frame's last row ends the frame. The top flushes
it as a frame of its complete rows, and its trailer carries the short-frame
flag. The beat begins the next frame of the same run,
and the run ends after a frame of full height.

Resets
------

Each reset is synchronized into its own domain by ``vfe_sync`` and acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. In scan
(``test_mode`` = 1) both resets are taken straight from their pins. The
synchronized core reset reaches each tile through a top register and the
tile's own input register, like every tile input. The tiles therefore leave
reset up to two cycles after the top, which does no harm because no run can
start before a register access.

A core reset alone clears the pipeline, the queues, the run state and the
registers, drops ``s_axis_tready`` and ``m_axis_tvalid``, and holds register
requests without an acknowledge until it ends, as the bridge above describes.
A register-port reset alone clears the ``reg_clk`` side of the bridge,
abandons the handshake in flight and leaves the core running. What the host
and the processor see in each case is given in Agena-VFE interface, section
Clocks and resets. No port accepts a transfer while the logic behind it is in
reset.

Clock gating and scan
---------------------

Clock gates (``vfe_clock_gate``, an ICG with its test enable tied to
``test_mode``) stop the window on steps without a beat, and stop whole units
outside their configuration: the segment test outside corner, the descriptor
compare outside descriptor, and the Hamming units and the broadcast outside
matching. SRAMs, clock gates and synchronizers sit behind the wrappers
``vfe_sram_*``, ``vfe_clock_gate`` and ``vfe_sync``.

Full scan uses chains of at most about 2,500 flops, each within one clock
domain, stitched by placement. Each tile has its own three chains on its own
scan ports, which the top connects to top-level ports. The chain count follows
from the flop estimates below, and the numbering is that of Agena-VFE
interface, section Test ports.

.. list-table::
   :header-rows: 1

   * - Partition
     - Flops (estimate)
     - Chains
     - Numbers
   * - Each tile
     - about 5,300
     - 3
     - ``3s`` to ``3s + 2``
   * - Top, ``clk``
     - about 9,300
     - 5
     - 24 to 28
   * - Top, ``reg_clk``
     - about 100
     - 1
     - 29

The tile estimate is the window (1,800), the side window (336), the port
registers (560), three queries (768), the popcount and best-two pipelines
(about 900), the segment test (about 400) and the descriptor operands (about
520). The top's ``clk`` estimate is dominated by the line-buffer registers,
about 640 a stripe. Three chains hold up to 7,500 flops and five hold up to
12,500, so both levels have room for a fourth Hamming unit. The measured counts
after the first synthesis replace these estimates.

Pipeline and timing budget
--------------------------

Known long paths are cut in the RTL as the table shows.

.. list-table::
   :header-rows: 1

   * - Path
     - Plan
   * - 256-bit popcount
     - XOR and carry-save compression over three stages, final add and
       best-two compare in a fourth
   * - Segment test and score
     - Threshold compare, then the segment test with the first adder levels,
       then the rest of the adder tree and the larger of the two sums
   * - Descriptor operand select
     - Eight-way select of fixed pairs from a group counter, registered
       before the compare
   * - Line-buffer read-modify-write
     - Macro output registered, write word formed from registers
   * - Reference broadcast
     - AND-OR select of one macro's output in two registered stages along the
       bank, one register before the tiles
   * - Merger choice
     - Head registers and registered empty flags
   * - Tile buses
     - 100 to 450 um of wire between a top register and a tile register.
       Tile outputs leave south on M7

LVT is the default flavour. SLVT may be used on paths that need it, within the
specification's limit of 25% of the cells at each level. Flat timing across
the hierarchy is the judge of the tile interfaces.

Tile port budgets
~~~~~~~~~~~~~~~~~

The top launches every tile input from a register and captures every tile
output in a register, over 100 to 450 um of wire. Inside the tile every port
has its register next to the pin. The tile's clock tree has an insertion delay
of about 200 ps (estimate), and the top's tree reaches each tile's clock pin
that much earlier than its own registers, so the registers at both ends of a
tile net see nearly the same clock edge. Each crossing then has a full period
less the setup uncertainty, 888 - 27 = 861 ps, for clock to output, wire and
setup. The implementation derives the input and output budgets of the tile's
constraints from this once the tile's insertion delay is measured. The tile's
share is only a pin-to-register or register-to-pin path, and the rest of the
period belongs to the top's wire. The SRAM clock pins hang on the top's
register tree.

Floorplan
---------

.. figure:: figures/floorplan.svg
   :width: 100%

   Planned floorplan with three Hamming units, drawn by
   ``doc/figures/floorplan.py``. Sizes are estimates, and the floorplan
   script sets the real positions.

Tile
~~~~

The tile outline is its cell area over 0.58, square. The planned 80 um with
about 26,000 cells assumes a mean cell area of about 0.14 um²
(80 x 80 x 0.58 / 26,000 = 0.143). Each Hamming unit moves the tile by about
3,500 cells, so the side is about 75 um with two units and about 85 um with
four. These are estimates, and the measured area of the first synthesis
replaces them.

All signal pins and the clock pin are on one edge, on M3 and M5. The power
pins are the M6 straps. The tile has 471 input pins (``col_pixels`` 120,
``apron_pixels`` 56, the reference broadcast 268, and 27 for controls, clock,
reset and scan) and 89 output pins (score 13, descriptor 33, result 40 and
scan 3), 560 in all. Split over two layers on an 80 um edge, that is one pin
every 0.29 um on each layer, every eighth M3 track or every sixth M5 track.

Top
~~~

The tiles form an array of four columns by two rows in the north-west part of
the die, with 12 um channels. The south row is mirrored about the x axis, so
the pin edges of both rows face the channel between them. Tile ``2c`` is in
the south row and tile ``2c + 1`` in the north row of column ``c``.

The north-east 70 x 70 um is a keep-out that holds no cell, wire, strap or
bump of this block. It holds the chip's process and thermal monitor and its
analog-supply bumps. The north row ends west of it.

The eight line-buffer macros (33.25 x 84 um) form a strip along the south
edge, in four mirrored pairs, one pair under each tile column. A pair is
66.5 um wide under an 80 um column, which leaves 25.5 um of each 92 um column
pitch for the line-buffer logic in the channels beside the pair's pin edges.
The pixel stream enters on the west edge and runs east along the strip. The
column buses rise on M7 over the south tiles, or through the vertical
channels, into the channel between the rows, where the reference trunk runs
east to west.

The east column, under the keep-out, holds the score-line macros
(16.72 x 42 um), the feature queues (8.36 x 33.6 um), the suppression, the
merger, the output formatter and the register block, above the south-edge pins
of the result stream and the register port. Macros keep their upright
orientation or its mirror (MY), with halos and channels sized for their M4 pins
on the left edge (the right edge when mirrored).

The die follows from the tile side ``T``. Its width is the array
(4T + 3 x 12 um), the 70 um keep-out and about 10 um of core margin and
clearance, which
gives 436 um with ``T`` = 80 and 456 um with ``T`` = 85, so about 440 um with
three Hamming units and about 455 um with four. Its height follows from the
aspect ratio near 1.3:1, 440 / 1.3 = 338 and 455 / 1.3 = 350, so about 335 um
and 350 um. With four units the north row would be 4 x 85.25 + 36 = 377 um
wide, more than the 370 um west of the keep-out on a 440 um die, which is why
the die grows. The west part needs 84 um of macro strip, a 12 um channel, two
tile rows with their channel (2T + 12) and about 10 um of margin, 278 um with
``T`` = 80. The remaining height (about 57 um) is not left empty. It becomes a
logic row between the macro strip and the south tiles, which holds the
line-buffer logic, the broadcast's select stages and the east-bound trunk of
the tile outputs. All of these figures are estimates until the first synthesis.

Channels
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bus
     - Wires
     - Route
   * - ``col_pixels``, ``apron_pixels``, controls, clock, reset and scan,
       per tile
     - 120 + 56 + 27 = 203
     - M7 over the south tile or up a vertical channel
   * - Reference broadcast (``ref_data``, ``ref_index``, ``ref_valid``),
       shared
     - 256 + 11 + 1 = 268
     - M4 and M6 along the channel between the rows
   * - Score, descriptor and result outputs, per tile
     - 13 + 33 + 40 = 86
     - South on M7, then east in the logic row

A 12 um horizontal channel offers 250 M4 tracks (48 nm) and 187 M6 tracks
(64 nm), 437 in all, and the broadcast trunk takes 268 of them (61%). Over
each south tile, M7 (64 nm, about 1,250 tracks over 80 um) carries the inputs
of both tiles of its column up and their outputs down, 2 x (203 + 89) = 584
wires including scan, less than half the tracks before the power straps. The
outputs of all eight tiles, 8 x 89 = 712 wires, need about 20 um of M4 and M6
in the logic row.

Power grid
----------

Supply comes from the chip's bump array at a 50 um pitch, with VDD and VSS
alternating in a checkerboard and no bump in the keep-out. Each bump is taken
as a 16 um landing pad on M9. Because every bump column alternates VDD and
VSS, no M9 strap can follow a pad column. VDD and VSS straps instead run in
pairs in the 34 um between pad columns, each pad reaches the strap of its own
net by a short M9 stub, and the sign-off sources are the points under each
pad.

At the top, M9 carries vertical and M8 horizontal straps, and both layers carry
power only. M7 straps run over the tiles and the channels, with via stacks
down to the tiles' M6 power pins and to M5 and M6 grids around each SRAM,
which reach the macros' M4 power pins. Signals route on M1 to M7. In the tile,
M1 and M2 rails are tied to M5 and M6 straps, at a denser pitch over the
Hamming units, and signals route on M1 to M6.

IR budget
~~~~~~~~~

Static drop must stay within 3% per rail at 1.25 times peak power, which is
3 / 1.25 = 2.4% at the measured peak. The drops of the two levels add, so the
budget is shared as 1.9% for the top and 0.5% for the tile. The tile is small
and is fed from above wherever a top M7 strap crosses it, so its own path from
M6 to the rails is short. The top carries the current of all eight tiles and the macros
from the bumps through M9, M8 and M7, and the tiles nearest the keep-out draw
from bumps up to two pitches away.

Peak power
~~~~~~~~~~

Peak power is matching on random descriptors with all tiles busy. Until the
first power run it is estimated at 125 mW: 48 mW in the tiles, 64 mW in the
macros (8 x 5 + 16 x 1.5) and 12 mW in the rest of the top. The grid is
therefore sized for 1.25 x 125 = 156 mW (estimate). The testbench run
``+test=match_peak`` gives the activity. It prints ``FIGURE
match_busy_start_ns`` and ``FIGURE match_busy_end_ns``, which bound the power
window, and the power run's figure replaces the estimate.

Open improvements
-----------------

A fifteen-line variant of the line buffers would remove the descriptor limit at
stripe edges. Fifteen lines of two columns take 15 x 2 x 8 = 240 of the 256
bits of a word, so the macros have room. Keeping the fifteenth line would let
the top replay the neighbour's edge columns after each row, at the cost of an
input hold after every row. It is not built.

Verification
------------

The self-checking testbench is written from this specification and Agena-VFE
interface, not from the RTL. Select a run with
``+test=NAME``. The runs and the figures they print are listed below, and the
cases they cover are in Agena-VFE design review.

.. list-table::
   :header-rows: 1

   * - Run
     - What it exercises
     - Figures
   * - ``corner_stream``
     - Sustained corner frame, activity for power
     - ``corner_pixels_per_cycle``
   * - ``match_peak``
     - Matching on random descriptors with all tiles busy
     - ``match_references_per_cycle``, ``match_busy_start_ns``,
       ``match_busy_end_ns``
   * - ``descriptor``
     - Listed features, including stripe-edge and frame-edge entries and 128
       entries in one stripe
     -
   * - ``dense_rows``
     - 48 features in every region and row, and rows beyond the cap
     - ``dense_pixels_per_cycle``
   * - ``stripe_edges``
     - Features on both sides of every stripe edge
     -
   * - ``result_backpressure``
     - Random ``m_axis_tready``, including a toggle every cycle
     -
   * - ``input_gaps``
     - Random ``s_axis_tvalid`` gaps
     -
   * - ``empty_frames``
     - Frames and lists with no result, and short frames
     -
   * - ``core_reset``
     - Core reset alone in mid-traffic, in a record and in a register
       handshake, with an access in the first cycle after it
     -
   * - ``reg_reset``
     - Register-port reset alone in mid-traffic, with an access in the first
       cycle after it
     -
   * - ``abort_restart``
     - Abort and core reset in mid-frame, then a new run
     -
   * - ``narrow_frame``
     - ``FRAME_COLS`` below 4,096
     -

References
----------

* *Research on a Reconfigurable VLSI Architecture for Space-filtering
  Operations*, Yuan, Sang and Zhang. Section 2 (the computation model and its
  Table 1), section 3.1 (the two-step pipeline) and section 3.2 (the data
  path).
* *Design of the Preprocessing and Peripheral Modules of an Infrared Image
  Information Processing System*, master's thesis, Graduate School of the
  National University of Defense Technology. Section 3.1.2, the streaming
  window buffer of the median filter.
* *Research and Implementation of an ASIC-Based Camera Image Preprocessing
  System*, master's thesis, Chongqing University of Posts and
  Telecommunications. Chapter 3, the synchronizer and request feedback
  between clock domains (Figures 3.18 to 3.20).
