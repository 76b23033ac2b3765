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
block.

.. list-table:: Size
   :header-rows: 1

   * - Level
     - Plan
     - Synthesis
     - Layout
     - Record
   * - ``vfe_tile``, four Hamming units
     - 26,000 cells
     - 16,535 cells
     - 18,039 cells placed
     - ``release_1.1``
   * - ``vfe_top`` without the tiles
     - 17,000 cells
     - 32,166 cells
     - 43,821 cells placed
     - ``release_1.1``

The specification's ceiling for the top is 34,000 cells. The synthesized top
is under it, and sign-off's size check, which counts the synthesized cells,
passed. The placed count has been above 34,000 since the first placement,
because the layout adds the clock tree, buffers and hold repair. A measured
figure in this document names the run record in ``runs/`` that holds it, such
as ``release_1.1``.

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
     - Logic only. Parameter ``HAMMING_UNITS``, set to ``TILE_HAMMING_UNITS``
       (4) of the RTL package
   * - Core clock
     - ``clk``
     - 0.888 ns in mode ``func`` (0.833 ns in the 1,200 MHz grade), 10 ns in
       mode ``shift``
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
corner only. The top's constraints therefore derate the macros by 10% each
way, and every timing figure through a macro pin is an estimate.

Speed grades
~~~~~~~~~~~~

The block is built in two speed grades from the same RTL, testbench, ports
and outline. The 1,125 MHz grade is the default. The 1,200 MHz grade is a
drop-in replacement: its top has the same outline, pin names, pin positions
and layers (``make check-dropin`` compares its abstract with release 1.1's and
fails on any moved pin), while the tile's pins may move inside the top.

.. list-table::
   :header-rows: 1

   * - Grade
     - Core clock
     - Sign-off levels
     - Build folder
     - Constraint figures
   * - 1,125 MHz
     - 0.888 ns
     - ``vfe_tile``, ``vfe_top``
     - ``build/``
     - ``constraints/grade_1125.tcl``
   * - 1,200 MHz
     - 0.833 ns
     - ``vfe_tile_1200``, ``vfe_top_1200``
     - ``build/grade_1200/``
     - ``constraints/grade_1200.tcl``

``make GRADE=1200`` with any target builds the faster grade, so that both
grades build side by side from one clone. Each level has its own design
description (``designs/LEVEL.json``), whose period sign-off also uses for the
testbench and the power workload, and its own sign-off configuration. Each
top's configuration names its own grade's tile views and tile sign-off run.
The SDC files are shared. They read the period and the tile's port budgets
from the grade's figures file, which ``VFE_GRADE`` selects, and the clock
crossings' and resets' bounds take that period, so no copy of either period
stands in an SDC.

Only the core clock, the tile's port budgets, the drop shares and the SRAM
power differ. The drop at peak stays 2.4% in all, split 0.6% to the tile and
1.8% to the top at 1,200 MHz (0.5% and 1.9% at 1,125 MHz), because the tile's
power rises with the clock while its outline and strap layers stay. The
SRAMs count at their stated power scaled by 1,200/1,125 (5.34 mW for
``fakeram7_256x256`` and 1.6 mW for the other two). The uncertainty, the
register port clock, scan shift, the top's port budgets in absolute time
(pixel stream 400 ps, result stream 445 ps, register port 2.0 ns), the
routing layers, the power workload, the cell ceilings, the throughput goals
and the outline goals are those of the 1,125 MHz grade.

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
bridge. Every path between the two clocks is bounded to one core period
(888 ps) without clock latency and has no hold check. The request and
acknowledge are resolved by two-flop synchronizers, and the address, the
write data and the read data are held by the protocol while the synchronized
request or acknowledge that qualifies them is in flight, so the bound only
keeps their wires short.

Data flow
---------

The host writes the configuration through the register port, selects one of
the three configurations (corner, descriptor, matching) and starts it. The
block works at two rates. The line buffers and the tile windows step once for
each accepted input beat, and hold while a tile makes descriptor comparisons.
In descriptor configuration they also step 14 times after each complete row, across
the next stripe's edge (see Stripe edges below).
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
``32g + 31``. When several regions serve an entry at the same step, their
tiles compare in parallel and the records leave in region order.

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

**Stripe edges.** A listed feature within seven columns of an interior
stripe edge has a window that reaches up to seven columns of the next or
previous stripe, with all fifteen lines. The tile on the left of the edge
serves these features at 14 steps that follow each row in descriptor
configuration. At step ``512 + j`` (``j`` = 0 to 13) the top gives tile ``s``
column ``j`` of stripe ``s + 1`` in place of its own, without
``col_row_start``, so the window moves on across the edge and is centred on
frame columns ``512s + 505`` to ``512s + 518`` at these steps. The
descriptor sequencer serves the list of region ``s``, which holds frame
columns ``512s + 7`` to ``512s + 518`` (Agena-VFE interface, section
Descriptor configuration), so every list is served in raster order by one
tile.

By the time the row has ended, the line buffer of stripe ``s + 1`` has
written back its first 14 columns without their oldest line, ``y - 14``, which
the window still needs. The line buffers of stripes 1 to 7 therefore keep that
line of their first 14 columns as the row passes, in a 14-byte shift register
(112 bits, ``edge_line``). It shifts in the oldest byte of the column at steps
0 to 13 and shifts out one byte at each of steps 512 to 525, so step
``512 + j`` gets the byte of column ``j``. At steps 512 to 525 every buffer
keeps its two-step schedule of reads but writes nothing, as the table shows
(word 255 was written back at step 511, from the buffer's own registers).

.. list-table:: Line-buffer port in a descriptor row
   :header-rows: 1

   * - Step
     - Macro port
     - Column offered to stripe ``s - 1``
   * - 510
     - Read word 0 ahead
     -
   * - 511
     - Write word 255
     -
   * - ``512 + 2i`` (``i`` = 0 to 5)
     - Read word ``i + 1`` ahead
     - Column ``2i`` of word ``i``
   * - 524
     - Read word 0 ahead
     - Column 12 of word 6
   * - ``513 + 2i`` (``i`` = 0 to 6)
     - None
     - Column ``2i + 1`` of word ``i``
   * - 0 of the next row
     - As in any row
     -

The offered column has ``edge_line``'s byte as byte 0 and the word's lines
``y - 13`` to ``y`` as bytes 1 to 14, and stripe ``s``'s column register takes
it in place of its own. Because step 524 reads word 0 again, the next row
begins exactly as it does after step 511 in the other configurations. A row
that begins a frame works on whatever the macro output register holds, which
only reaches lines above the frame, as before. The macros keep fourteen lines,
as the requirements state, and the 32 bits left in each word stay unused.
Stripe 7 has no right neighbour, and tile 7 receives zero columns at these
steps. Its features there lie beyond frame column 4088 and are flagged.

The 14 steps lengthen a descriptor row from 512 to 526 steps (2.7%) and
apply only in that configuration. Corner and matching runs step as before.
The change adds 7 x 112 register bits and a 120-bit column select in front of
each of the eight column registers. The 7 x 120 wires of the offered columns
run between neighbouring line buffers along the band, within a pair's channel
for an even ``s`` and across one column pitch (80.8 um) for an odd ``s``.
Keeping the neighbour's columns in each tile would have cost 1,680 bits a
tile, 13,440 in all.

**Matching.** Each tile has ``HAMMING_UNITS`` units, four in this design, so
a batch has 32 queries. A unit holds one 256-bit query, loaded over
``ref_data`` with ``query_load`` and ``query_unit``. Every cycle it XORs its
query with the broadcast reference, reduces the 256 bits by carry-save
compression in three stages, and in a fourth stage adds the result and
compares it with its best two distances. The plan priced a unit at about
3,500 cells and accepted two to four units once trial synthesis gave the
area. Trial synthesis gave 13,765, 15,221 and 16,375 tile cells for two,
three and four units, so a unit costs 1,150 to 1,460 cells, and four units
come nearest the planned 26,000 (``hamming_units``). The Hamming units are
the densest and hardest-switching logic of the tile, and the tile's power
straps are denser over them.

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
arrived.

A feature is written to its queue at most 5 cycles after the last score of its
3 x 3 neighbourhood is registered at the top, whatever the input does
meanwhile. This is the specification's bound. The unit writes a feature two
cycles after that score, and three at a stripe edge. The assertion
``feature_bound`` inside the unit checks every feature write against the step
that completed its neighbourhood.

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
to 128 entries a region.

The merger (``vfe_merger``) returns features in raster order, row by row and
stripe by stripe, one a cycle, and it leaves a queue only at its end-of-row
marker. Each queue has a prefetched head register and a registered empty flag,
so choosing the next queue and advancing its read pointer fit in one cycle.

**Queue depth and input stop.** A row of one queue takes at most
48 + 1 = 49 entries. While the merger drains one row, the next row arrives, so
a queue must hold two full rows (98 entries) without stopping the input. In
corner configuration the window stops stepping while any queue has fewer than
16 free entries (``QUEUE_STOP_FREE``), that is while it holds more than
128 - 16 = 112 entries. The stop is the register ``input_hold`` of the
feature path, and the input then fills its small buffer and drops
``s_axis_tready``. The rule does not apply in the other configurations, where
the queues hold the host's lists.

The 16 entries cover what is still in flight when the input stops.
``input_hold`` rises in the cycle after a queue passes 112 entries, so the
queue has at least 15 free entries at that point. The input control sees the
stop a cycle later through its own register and can issue one more step, and
a step takes 11 cycles to reach the suppression (2 in the line buffer,
``TILE_SCORE_LATENCY`` = 8 in the tile and 1 in the top's score register).
After ``input_hold`` rises, at most K steps therefore reach the suppression,
and K = 13 in this design: the 11 issued before it rose, the one in that cycle
and the one after. Two features are never adjacent in a row, because a feature
must beat its left neighbour and at least equal its right one, and the steps
add at most one end-of-row marker. Counting also the steps that the
suppression still holds within its 5-cycle bound and the cycle of the stop
register, at most (K + 10) / 2 entries follow into one queue, 11 with K = 13.
They fit in the 15 free entries for any K up to 20, so a change that adds more
than seven cycles between a step and the suppression needs a larger margin.

On a dense frame with 48 features in every queue region and row, a queue holds
at most the row being drained and the row arriving, 98 entries, and the merger
needs at most 8 x 49 = 392 cycles for a row that arrives in 512. The input
therefore never stops on such a frame while ``m_axis_tready`` stays high,
except at its start when it follows a short frame. The
testbench run ``+test=dense_rows`` measures 8.0 pixels a cycle on it
(``FIGURE dense_pixels_per_cycle``, ``tile_signoff_first``).

The block cannot deadlock on the stop. A queue that stops the input holds more
than 112 entries, which is more than two rows can fill, so it already holds an
entry of a third row and the marker of the second. All stripes step on the
same beats and every marker enters all queues in the same cycle, so every
queue has then completed every row up to that second row. The row the merger
is on is one of these, because no queue holds an entry of a row that the merger
has finished. The merger can therefore drain complete rows without new input
until the stopping queue holds 112 entries or fewer.

Reference broadcast
~~~~~~~~~~~~~~~~~~~

The broadcast unit (``vfe_ref_bcast``) reads one reference a cycle from the
line-buffer macros and sends it to all tiles as ``ref_data`` (256 bits) with
``ref_index`` and ``ref_valid``. One AND-OR stage selects the output register
of the macro that holds the reference, among the eight, and feeds the
``ref_data`` register before the tiles. Queries are loaded over the same bus.
Every tile sees every reference, so the block compares 8 x ``HAMMING_UNITS``
= 32 queries against one reference a cycle. The testbench run
``+test=match_peak`` measures one reference a cycle
(``FIGURE match_references_per_cycle`` 1.0, ``tile_signoff_first``).

The plan selected in two registered stages along the macro bank. The single
stage saves their 512 registers and a cycle of latency, and in exchange the
select and its wire across the bank must fit in one period. The routed top
of release 1.0 meets that period with room. At SS the paths into the
``ref_data`` register have at least +160.5 ps of setup, the worst starting
at the matching sequencer's query-valid register, which chooses between a
query and a reference. The broadcast from the ``ref_data``, ``ref_index`` and
``ref_valid`` registers to the reference inputs of the eight tiles has at
least +244.8 ps of setup at SS and +73.7 ps of hold at FF in the top's
sign-off, and +247.0 ps and +74.9 ps when the top is timed flat with its tiles
(``release_1.0``). These paths run from register to register and pass no
macro pin, so they carry no SRAM estimate.

Register block and bridge
~~~~~~~~~~~~~~~~~~~~~~~~~

The registers live in the ``clk`` domain. The bridge carries the four-phase
handshake of Agena-VFE interface, section Register port. The ``reg_clk`` side
registers ``reg_req`` and takes the access fields (``reg_write``,
``reg_addr``, ``reg_wdata``) only while it is idle, that is with no request of
its own open and the core's acknowledge seen low for two cycles. It holds them
from the first cycle in which it samples ``reg_req`` high and opens its request
a cycle later. The request passes through a two-flop synchronizer
(``vfe_sync``) into the ``clk`` domain. The core takes the fields and executes
the access once, when the synchronized request is high and its own
acknowledge register is low, and it captures read data in its read-data
register as it sets the acknowledge. The acknowledge returns through a
two-flop synchronizer to the ``reg_clk`` side, which drives ``reg_ack`` and
``reg_rdata`` from registers and raises ``reg_ack`` at most once per request.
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

The idle rule and the single acknowledge close the case of a host that sees
``reg_ack`` fall in a core reset, ends its access there and raises the next
request while the bridge's own handshake with the core is still open. Without
them the fields stayed those of the acknowledged access, which the core
executed a second time after the reset in place of the new one, and
``reg_ack`` could rise again for an access that the host had already ended.
The register port's unit testbench sweeps this case with core resets of 4 to
120 core cycles, and a core reset and a port reset around a write. The bridge
before the change fails 306 of its checks, and the present one passes on eight
seeds (commit df7b918).

Stream control
~~~~~~~~~~~~~~

The input control applies the rules of Agena-VFE interface, section Pixel
stream. ``s_axis_tready`` is low while no run is active. After a start the top
accepts beats and drops them until one carries ``s_axis_tuser``, so a run that
follows an abort or a core reset in mid-frame always begins on the first pixel
of a frame. The top keeps its own count of 512 beats a row. A beat with
``s_axis_tuser`` before the frame's last row ends the frame. The top flushes
it as a frame of its complete rows, and its trailer carries the short-frame
flag. The beat begins the next frame of the same run, and the run ends after
a frame of full height.

A frame cut inside a row is not decided exactly as a frame of its complete
rows. With ``R`` complete rows, the cut row ``R`` has stepped the centres of
row ``R - 4`` up to its last beat, and those centres keep their scores instead
of the zeros that a frame of height ``R`` gives them. The reason is the
suppression's 5-cycle bound. It decides each centre of row ``R - 5`` a few
cycles after the score of its neighbour in row ``R - 4`` arrives, long before
the ``s_axis_tuser`` beat shows that row ``R`` is the last. The rows that a
short frame decides are stated in Agena-VFE interface, section Pixel stream.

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
``test_mode``) stop the window in cycles without a step, and stop whole units
outside their configuration: the segment test outside corner, the descriptor
compare outside descriptor, and the Hamming units and the broadcast outside
matching. SRAMs, clock gates and synchronizers sit behind the wrappers
``vfe_sram_*``, ``vfe_clock_gate`` and ``vfe_sync``.

Full scan uses chains of at most 2,500 flops, each within one clock domain,
stitched by placement after the first global placement. Once the clock tree is
built, each chain is ordered again by clock leaf: it keeps its flops and its
ends, takes the leaves in its own order from pin to pin and each leaf's flops
nearest first, so that neighbours share a leaf buffer and most shift links
need no hold delay. Each tile has its own three chains on its own scan
ports, which the top connects to top-level ports. The numbering is that of
Agena-VFE interface, section Test ports. The chains of the release 1.1
layouts are these (``release_1.1``, ``make check-targets``):

.. list-table::
   :header-rows: 1

   * - Partition
     - Scan flops
     - Chains
     - Flops a chain
     - Numbers
   * - Each tile
     - 5,056
     - 3
     - 1,685 to 1,686
     - ``3s`` to ``3s + 2``
   * - Top, ``clk``
     - 10,316
     - 5
     - 2,063 to 2,064
     - 24 to 28
   * - Top, ``reg_clk``
     - 88
     - 1
     - 88
     - 29

Pipeline and timing budget
--------------------------

Known long paths are cut in the RTL as the table shows.

.. list-table::
   :header-rows: 1

   * - Path
     - As built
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
     - AND-OR select among the eight macro output registers into the
       ``ref_data`` register before the tiles
   * - Merger choice
     - Head registers and registered empty flags
   * - Tile buses
     - 100 to 450 um of wire between a top register and a tile register.
       Tile outputs leave south on M7

LVT is the default flavour. SLVT may be used on paths that need it, within the
specification's limit of 25% of the cells at each level. The routed tile has
0.3% SLVT cells and the routed top 8.9% (``release_1.1``). Flat
timing across the hierarchy is the judge of the tile interfaces.

Clock trees
~~~~~~~~~~~

The tile's tree is built with a 20 ps skew bound, which keeps every port
register well within 30 ps of the mean arrival and the slew at the registers
near 45 ps at SS. The routed tile has its mean clock arrival at 196.0 ps at SS
and its port registers within 5.6 ps of it (``release_1.1``). The top's
tree reaches each tile's clock pin earlier by that insertion delay, so the
registers at both ends of a tile net see nearly the same clock edge. Each
SRAM's clock pins hang on a buffer of their own, fed 30 ps ahead of the
registers' mean arrival at SS, so that the macros' 50 ps of input hold needs
less delay on their inputs.

The lead is a setting of each speed grade (``sram_clock_lead`` in the top's
layout settings). It trades the macros' input hold against their 50 ps of
address and data setup, since every picosecond of lead comes off both. With
50 ps most macro inputs needed no delay cell, but the address path from the
mode register ``u_control.mode_matching``, which drives the write data and
address selects of all eight stripes from the middle of the die, then missed
its setup by 15 ps on global routes at 0.888 ns. With 30 ps that path keeps
+89.9 ps at 0.888 ns on the routed layout of release 1.1, and +34.9 ps when
the same layout is timed at 0.833 ns (``grade_1200_start``), so the 1,200 MHz
grade keeps the same 30 ps lead. On the 1,200 MHz release top the SRAM
address and read class keeps +89.96 ps at SS (write data from the reference
broadcast), and the address path from ``u_control.mode_matching`` +93.8 ps
(``make GRADE=1200 path-classes`` on the release layout, in plain OpenSTA,
which reads the top's worst path 0.48 ps below sign-off).

The top's output ports count their budgets from the same mean. After the tree
is built, every output port register of ``clk`` that runs more than 6 ps ahead
of the mean at SS gets a ``BUFx12f`` of its own below its leaf, shared with
the other early port registers of that leaf. In release 1.1 the result
stream's 66 registers stood under their own clock gate 14 ps ahead at SS
(``port_register_skew``). Sign-off met those ports' hold even without their
152 hold cells, and where the layout's repair saw them miss was not traced.

Hold repair
~~~~~~~~~~~

Hold is repaired with the kit's delay cells (``HB1xp67`` to ``HB4xp67``),
which give about twice the delay of a buffer of the same area and which no
other repair uses. It pads only the paths that miss its margin. A net is
delayed only where every path through it keeps at least 60 ps of setup slack
at SS, so that no delay lands ahead of a fan-out that also feeds a
setup-critical end. An end that still misses hold then gets its delay cell at
its own pin, on the one path that misses (for an output port, at the input of
the buffer that drives the port alone). An end whose own setup slack could
not pay for the delay is left and named in the stage's log. ``make
hold-classes`` counts every hold cell that sits ahead of a fan-out with under
60 ps of setup at SS, and the target is none at either level in either grade.
The margin is 1 ps beyond the 8 ps of hold uncertainty in the constraints,
since flat timing reads hold inside a tile as the tile alone does
(``flat_timing``). The top's repair on extracted wires keeps 8 ps instead,
because routing the nets that it changes, and the slew buffers that it adds,
moved hold at the top by up to 9 ps. At the top, hold is repaired ahead of
setup on the global routes.

In release 1.1 the repair kept only 30 ps of setup on the paths that it
delayed, judged on the placement's wire estimate. Two delay cells (121 ps at
SS) then stood on the launch net of ``g_stripe[7].centre_mid[2]`` in the
suppression, ahead of its seven loads, and the worst path of the top, to
``g_stripe[7].result_feature``, kept +38.4 ps at SS. ``make hold-classes``
counts seven such cells in the release 1.1 top and none in its tile.

Tile port budgets
~~~~~~~~~~~~~~~~~

The top launches every tile input from a register and captures every tile
output in a register, over 100 to 450 um of wire, and inside the tile every
port has its register next to the pin. Because both ends see nearly the same
edge, each crossing has one period less the setup uncertainty, at 1,125 MHz
888 - 27 = 861 ps. The tile's constraints give the top 650 ps of it in each
direction, counted from the mean clock arrival at the tile's registers
(``at_mean_arrival`` in the SDC). The top's part holds the clock-to-output of
its register or the setup of its capturing register, up to 450 um of buffered
M7 wire, the 5% derate on both, and the offset of a top port register from its
own mean arrival. The tile keeps 861 - 650 = 211 ps between its pin and its
register, which holds a port buffer and the register's own setup or
clock-to-output and no logic, so a register at each pin is a requirement of
the budget and not a choice. The routed tile meets it with 51.3 ps to spare
at SS on its worst path, the input ``query_unit[0]`` to its register
(``tile_signoff_first``). Flat timing of the routed top with its tiles meets
both sides of the split at SS (``flat_timing``).

At 1,200 MHz the same split leaves the tile 833 - 27 - 650 = 156 ps on every
port path, and release 1.1's tile, timed at that period, kept only +2.04 ps
on them (``grade_1200_start``). Flat timing of the grade's first layouts
measured what the top uses (``grade_1200_budgets``). The reference data
crosses the die from the broadcast registers and reaches the last tile
608.9 ps after its mean at SS, so the inputs need the 650 ps. The other input
groups arrive by 478 ps and the worst path out of a tile keeps +448 ps, so a
split by input group (their latest arrival with 50 ps to spare) with 450 ps on
the outputs was tried. Its tile met setup, but the top's repair then buffered
39 nets across the south tiles and its detailed route left 703 shorts on M7
along their edge. The grade therefore keeps 650 ps in each direction, and a
grade tile built to it meets its port paths at SS, as the 1,200 MHz rows of
the release record show. The figures live in the grade's constraints file
(``constraints/grade_1200.tcl``) and the tile's sign-off configuration of the
grade.

In the shift mode every tile port has 3.5 ns in and out. The top passes the
tile's scan ports straight to its own pins, whose shift budget is 3.0 ns, and
adds up to 0.5 ns of its own wire. Every other tile port is held to the same
figure.

The minimum input delays are what the top delivers. Each tile input is
launched by a top register, so the earliest change at a tile pin comes that
register's clock-to-output, its buffers and wire, and the offset between the
top register's clock and the tile's mean arrival after the tile's mean clock
arrival. Flat timing of the release 1.0 top with its eight tiles at FF gives
the earliest arrival at each tile input against the mean clock arrival of that
tile's registers (``tile_input_arrivals``; ``make flat-timing-top`` writes it
for every tile pin). The budget of each port is the earliest of its bits over
the eight tiles, less 10 ps for the next layouts of the top, rounded down to
5 ps. The same minimum holds in the shift mode, whose paths are the same.
The minimum output delays stay 0 ps.

.. list-table::
   :header-rows: 1

   * - Tile inputs
     - Earliest arrival at FF (ps)
     - Minimum input delay (ps)
   * - ``result_select``, ``mode_*``, ``query_unit``, ``corner_threshold``
     - 76.3 (``corner_threshold``)
     - 65
   * - ``ref_data``, ``ref_valid``
     - 66.1
     - 55
   * - ``match_clear``, ``query_load``
     - 53.1
     - 40
   * - ``ref_index``
     - 45.2
     - 35
   * - ``col_pixels``, ``apron_pixels``
     - 22.3
     - 10
   * - ``col_row_start``, ``desc_start``
     - 15.5
     - 5
   * - ``col_valid``
     - 14.1
     - 0
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``
     - not counted
     - 0

At 1,200 MHz the minimum input delays take, for each port, the earlier of
the two measurements: release 1.0's top above, and the grade's first routed
top at FF (``grade_1200_budgets``), where ``query_load`` arrives 34 ps earlier
(19.3 ps) and ``col_pixels`` at 18.1 ps. Both must hold for the next layouts,
since either grade's top may be the one that a tile of the grade meets. The
grade's minimums are 55 ps for ``ref_data``, ``ref_valid`` and
``corner_threshold``, 30 ps for ``match_clear`` and ``ref_index``, 10 ps for
``apron_pixels``, 5 ps for ``col_pixels``, ``col_row_start``, ``desc_start``
and ``query_load``, 0 ps for ``col_valid`` and the test and reset pins, and
65 ps for the rest.

With a minimum of 0 ps, as release 1.0 had, every tile register clocked after
the mean arrival needed delay on its input path, and the port registers took
962 of the tile's 2,540 hold cells (``hold_buffers_1.0``), and 179 with these
minimums. The top's side of them is proved by flat hold timing at FF across
both levels, which ``make signoff`` runs on the routed top: in release 1.1 the
top's 3,617 paths into the tiles meet hold at FF with at least 27.9 ps to
spare (``release_1.1``).

Floorplan
---------

.. figure:: figures/floorplan.svg
   :width: 100%

   Top floorplan with four Hamming units, drawn by
   ``doc/figures/floorplan.py`` with the rules of the floorplan script from
   the routed tile's outline. Its positions agree with the floorplan of
   ``vfe_top_place_first``.

Outline
~~~~~~~

Both outlines were derived once, at RTL freeze, and are fixed from then on.
The floorplan scripts read them from the table below, so an RTL change moves
the utilisation, which ``make check-targets`` reports, and never the die.

.. list-table:: Outlines
   :header-rows: 1

   * - Level
     - Die width (um)
     - Die height (um)
     - Core margins W, S, E, N (um)
   * - ``vfe_tile``
     - 69.174
     - 69.930
     - 0.54, 1.08, 0.54, 0.54
   * - ``vfe_top``
     - 401.382
     - 308.880
     - 2.16, 2.16, 2.16, 2.16

Tile
~~~~

The tile's core was sized at RTL freeze from the synthesized cell area at the
specification's 58% starting utilisation and kept square on the row and site
grid. The 2,685.9 um² of four units gave a core of 68.09 x 68.31 um (1,261
sites of 0.054 um by 253 rows of 0.27 um). A margin of 1.08 um on the south
edge holds the pins and 0.54 um on the others, so the outline is
69.174 x 69.93 um (1.011:1, 4,837 um²). The synthesized cells of the frozen
RTL filled 57.7% of the core, and the cells of the routed tile 74.6%
(``targets``, ``tile_signoff_first``).

All 560 signal pins, 471 inputs and 89 outputs, are on the south edge in the
order of the data flow from west to east: the window buses and the corner and
descriptor results, then the clock, reset and test pins, then the reference
bus and the match results. They alternate between M3 and M5, one every
0.12 um along 67.17 um of edge, so every 0.24 um on each layer, which is about
every seventh M3 track and every fifth M5 track. An M5 slot that meets a
supply strap takes M3. The supply pins are the 26 M6 straps, 13 for each net.

The Hamming units are held in a region at the east end of the core, under the
reference pins, as wide as their share of the cell area (37% of the core width
in ``tile_place_first``).

Top
~~~

The tiles form an array of four columns by two rows in the north-west part of
the die. The south row is mirrored about the x axis, so the pin edges of both
rows face the channel between them. Tile ``2c`` is in the south row and tile
``2c + 1`` in the north row of column ``c``. The north-east 70 x 70 um is a
keep-out that holds no cell, wire, strap or bump of this block. It holds the
chip's process and thermal monitor and its analog-supply bumps.

The die was derived at RTL freeze from the tile's outline
(69.174 x 69.93 um), the 12 um channel limit, the keep-out and the core
margin of 2.16 um, as the table shows, and is 401.382 x 308.88 um
(123,978 um²). The floorplan script takes the die from the outline table and
places the array in it by the same rules, and it stops if the array, a
channel and the keep-out no longer fit across the die. Tiles go on a 0.432 um grid in x, where
the M3 and M5 tracks and the sites of both levels meet, so the pins of the
mirrored row land on the top's tracks.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Result (um)
   * - Column pitch
     - Tile width plus 12 um, rounded down to the 0.432 um grid
     - 80.784, so 11.61 between columns
   * - Row pitch
     - Tile height plus 12 um, rounded down to a row (0.27 um)
     - 81.81, so 11.88 between the rows
   * - Array's west edge
     - Core edge plus half a channel, rounded up to the grid
     - 8.208
   * - Die width
     - Array (8.208 + 3 x 80.784 + 69.174 = 319.734), a channel, the
       keep-out, rounded up to a site
     - 401.382
   * - Die height
     - Width over 1.3, rounded up to a row
     - 308.880 (1.30:1)
   * - Tile rows
     - North row half a channel under the core's north edge, on the row grid,
       and the south row one row pitch below
     - 230.850 and 149.040
   * - Line-buffer strip
     - 84 um macros on the core's south edge
     - 2.16 to 86.16
   * - Band
     - Between the strip and the south row
     - 62.88
   * - East column
     - Half a channel east of the array to the core's east edge
     - 325.54 to 399.22
   * - Keep-out
     - North-east 70 x 70 um
     - 331.38 to 401.38 in x, 238.88 to 308.88 in y

The north row ends 11.65 um west of the keep-out. The plan expected an 80 um
tile with three Hamming units or about 85 um with four, and from it a die of
about 440 x 335 um or 455 x 350 um. The measured tile is smaller because a
Hamming unit costs well under half of its planned cells, so the die is
401.38 x 308.88 um. The floorplan and target checks hold the placed top and
its first route to these figures (``targets``). Tiles, macros and cells fill
63% of the core, and the top's own cells 18% of the area that the tiles and
macros leave (``vfe_top_place_first``).

The eight line-buffer macros (33.25 x 84 um) form the strip along the south
edge, in four mirrored pairs, one pair under each tile column. Stripe ``2c``
is mirrored (MY) at the west and stripe ``2c + 1`` upright at the east, so
their pin edges face each other across a channel of 80.784 - 2 x 33.25 =
14.28 um under the middle of the column, and neighbouring pairs abut back to
back.

The band between the strip and the south row holds the top's logic. The
pixel stream enters on the west edge level with the band, where the input
registers feed the strip eastwards. The registers that capture the tile
outputs are fenced in an 8.1 um strip under each south tile, and the
sequencing logic behind them runs east in the band. The fence is the top's
fix for congestion. Without it the placer put these registers in the channel
between the tile rows, near the logic east of them, and their wires ran east
beside the reference trunk. Global routing then found 456 gcell edges short of
tracks, the worst at 149% at the mouths of the column channels, and with the
fence it found none (``vfe_top_congestion``).

The east column, under the keep-out, holds two stacks of four score-line
macros (16.72 x 42 um) and two stacks of four queues (8.36 x 33.6 um), each
pair of stacks facing a channel of its own (11.72 and 11.80 um). The stacks
hang from the top of the south tile row (218.97 um), so that the scores enter
the suppression from above and the results leave for the south pins below.
The suppression, the merger, the output formatter and the register block lie
around them, above the south-edge pins of the result stream and the register
port. The clock, the core reset, the test controls and the scan ports sit on
the south edge under the line-buffer channels. Macros keep their upright
orientation or its mirror (MY), and the rows stop 0.54 um from every macro and
tile.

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
     - M7 over the south tile or up a column channel into the row channel
   * - Reference broadcast (``ref_data``, ``ref_index``, ``ref_valid``),
       shared
     - 256 + 11 + 1 = 268
     - Horizontal layers along the channel between the rows
   * - Score, descriptor and result outputs, per tile
     - 13 + 33 + 40 = 86
     - South on M7 over the south tile to the fenced registers in the band
   * - Offered column, from line buffer ``s + 1`` to the column register of
       stripe ``s``, ``s`` = 0 to 6
     - 120
     - Along the band. Within a pair's channel for an even ``s``, and one
       column pitch east to west across two abutting macros for an odd ``s``

The 11.88 um channel between the rows offers 247 M4 tracks (48 nm) and 185
M6 tracks (64 nm), 432 in all, and the reference trunk takes 268 of them
(62%). With the fence, 517 nets cross the channel at x = 255 um, 258 of them
the trunk, and the column pins of ``u_tile6`` are its most crowded place
(``vfe_top_congestion``). Over each south tile, M7 (about 1,080 tracks over
69.17 um) carries the inputs of both tiles of its column up and their outputs
down, 2 x (203 + 89) = 584 wires including scan, before the power straps take
their share.

Power grid
----------

Supply comes from the chip's bump array at a 50 um pitch, with VDD and VSS
alternating in a checkerboard and no bump in the keep-out. The array is
centred on the die, 8 x 6 sites from (25.691, 29.44) um. The two sites whose
pads would reach into the keep-out are left out, which leaves 46 bumps, 23 VDD
and 23 VSS. Each bump is taken as a 16 um landing pad on M9. Because every
bump column alternates VDD and VSS, no M9 strap can follow a pad column. VDD
and VSS straps instead run in pairs in the 34 um between pad columns, VDD to
the west, each pad reaches the strap of its own net by M9 stubs, and the
sign-off sources are points on each pad. Outside the first and last pad
columns only the net that needs it gets a strap.

The ASAP7 rule deck allows no M9 wider than 2 um and no vertical M7 wider than
0.64 um, so wide metal is drawn in fingers. Each M9 strap is a group of five
2 um fingers 1 um apart (14 um), and each pad is slotted: five 2 um fingers
across it, 1.5 um apart, joined by a 2 um spine at each side. The stubs carry
the five pad fingers across the strap group that they reach, so that every
finger of the group is joined to every finger of the pad. Pads, groups and
stubs are drawn before the rest of the grid, which places V8 arrays wherever
they cross an M8 strap of their own net.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Straps
     - Notes
   * - M9
     - 7 pairs of 14 um groups of 2 um fingers, 2 um apart, one pair between
       each two pad columns, and a group of four fingers at each side (VSS
       west, VDD east)
     - Power only
   * - M8
     - 2 um straps at a 6 um pitch
     - Power only
   * - M7
     - 0.544 um straps at 10.8 um. Over each SRAM 0.544 um straps at 5.4 um
     - Vias to the tiles' M6 supply pins
   * - M6, M5
     - 0.288 um (M6) straps at 10.8 um and 0.12 um (M5) straps at 5.4 um.
       Over each SRAM 5.4 um (M6) and 2.7 um (M5)
     - The SRAM grid reaches the macros' M4 supply pins
   * - M2, M1
     - 0.018 um rails on every row
     -

Over a macro only M6 runs across and only M7 along it, so the SRAM grid keeps
its M6 and M7 straps at half the core pitch. With M7 at a quarter of it, the
detailed route left 162 faults beside the line-buffer pin edges. The core M5
straps stand at half the core pitch, so that every rail meets a strap of its
net within 2.7 um. At 10.8 um the 14.3 um line-buffer channels had one strap of
each net, and the middle channel, with the clock root and the reference
select, dropped 17.6 mV.

The V6 and V7 via arrays use a 0.078 um cut pitch and V8 0.114 um, because the
default arrays above M6 are denser than the ASAP7 rule deck allows. The
flow's grid check found every VDD and VSS shape connected, and the project's
bump check passed on the grid and failed on a copy with a VDD strap moved onto
the last pad column (``vfe_top_place_first``).

.. list-table:: Tile grid
   :header-rows: 1

   * - Layer
     - Straps
     - Notes
   * - M6
     - 0.288 um pairs at 5.4 um
     - The tile's supply pins
   * - M5
     - 0.12 um pairs at 2.7 um
     - Until release 1.1 the second set, halfway between, covered only the
       Hamming units. Two clock buffers side by side on one rail west of them
       then dropped VSS by 0.501% at peak in a 1,125 MHz tile of release 1.2's
       work, against the tile's 0.5%, so it covers the whole core
   * - M2, M1
     - 0.018 um rails on every row
     -

Signals route on M1 to M7 at the top and on M1 to M6 in the tile.

IR budget
~~~~~~~~~

Static drop must stay within 3% per rail at 1.25 times peak power, which is
3 / 1.25 = 2.4% at the measured peak. The drops of the two levels add, so the
budget is shared as 1.9% for the top and 0.5% for the tile at the peak, or
2.375% and 0.625% at 1.25 times. At 1,200 MHz the tile's power rises with the
clock while its outline and strap layers stay, so the shares are 0.6% and
1.8%. The tile is fed from above wherever a top M7
strap crosses its M6 pins, so its own path from M6 to the rails is short. The
top carries the current of all eight tiles and the macros from the bumps
through M9, M8 and M7, and the tiles nearest the keep-out draw from bumps up
to two pitches away.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD at 1.25 x peak
     - VSS at 1.25 x peak
     - Share at 1.25 x peak
     - Record
   * - ``vfe_tile``, sign-off
     - 0.528%
     - 0.555%
     - 0.625%
     - ``release_1.1``
   * - ``vfe_top``, sign-off
     - 1.400%
     - 1.334%
     - 2.375%
     - ``release_1.1``

The tile's drop is worst on both rails at a clock buffer about 4 um above the
pin edge. The top's is worst on VDD at a cell of the east column (343.4,
85.6 um) and on VSS at a clock buffer below the keep-out. The
top's run counts each tile at the power of its own run and each SRAM as Peak
power below counts it. The two levels add up to 1.928% on VDD and 1.889%
on VSS at 1.25 times the peak, within the 3% (``release_1.1``).
The SRAMs' part of the drop rests on their counted power and is an estimate
to that extent.

Peak power
~~~~~~~~~~

Peak power is matching on random descriptors with all tiles busy. The testbench
run ``+test=match_peak`` gives the activity and prints ``FIGURE
match_busy_start_ns`` and ``FIGURE match_busy_end_ns``, which bound the power
window. Power is taken over that window at the typical corner. Each tile
counts with the power of the tile's own sign-off run. The kit's SRAMs are
stand-ins with typical views only, so each SRAM counts its Liberty power plus
an allowance of 5 mW for a ``fakeram7_256x256`` and 1.5 mW for a
``fakeram_256x64`` or a ``fakeregfile_128x64``, 64 mW for the 24 macros.

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off (mW)
     - Record
   * - ``vfe_tile``
     - 6.850, against 6 in the plan (7.219 in release 1.0)
     - ``release_1.1``
   * - ``vfe_top`` with its tiles and SRAMs
     - 148.9, so 186.1 at 1.25 times (151.0 in release 1.0)
     - ``release_1.1``

The block's figure is measured for the tiles and the top's own cells. Its SRAM
part is the allowance above and remains an estimate until the SRAMs have
models of their own. Agena-VFE integration notes, section Power, gives the
figure by part.

Verification
------------

The self-checking testbench is written from this specification and Agena-VFE
interface, not from the RTL. Select a run with ``+test=NAME``. The runs and
the figures they print are listed below. The cases they cover and what each
run has shown are in Agena-VFE design review.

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
     - Listed features, 128 entries in one region and a refused 129th, at
       every column within seven of each interior stripe edge on both sides
       (also on row ``FRAME_ROWS - 8``), frame-edge entries, a narrow frame,
       input gaps, ``m_axis_tready`` bursts, and a frame cut right after a
       complete row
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
     - Abort and core reset in mid-frame and during the steps after a
       descriptor row, each with a register access right after it, then a new
       run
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
