# vfe_top layout settings

# floorplan
set tile_channel 12.0
set keepout_size 70.0
set tile_columns 4

# Tiles go on a 0.432 um grid in x, where the M3 and M5 tracks and the sites of both levels
# meet, so that the pins of the mirrored row land on the top's tracks too.
set tile_grid 0.432
# Macros go on a 2.16 um grid in y, where the M4 tracks meet the rows.
set macro_grid 2.16

set line_macro fakeram7_256x256
set score_macro fakeram_256x64
set queue_macro fakeregfile_128x64

# Stacked score-line macros stand this far apart: abutting, the pin at the foot of each has no
# way in that keeps its spacing to the macro below.
set score_gap 2.16

# Rows stop this far from every macro and tile, and pins under a line-buffer channel this far
# from its macros.
set macro_halo 0.54
set channel_pin_margin 1.08

# Cells fill at most this share, in percent, of the channels between the tiles, and of the
# line-buffer channels this far up from their foot.
set channel_density 25
set line_channel_density 50
set line_channel_depth 30.0

# power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m6_width 0.288
set m6_spacing 0.096
set m56_pitch 10.8
# M5 at half that pitch feeds the rails within 2.7 um everywhere. At 10.8 um the narrow
# line-buffer channels had one strap of each net, and the middle one, with the clock root and
# the reference select, dropped 17.6 mV.
set m5_pitch 5.4
set m7_width 0.544
set m7_spacing 0.48
set m7_pitch 10.8
set sram_pitch 2.7
set sram_m7_width 0.544
set m8_width 2.0
set m8_spacing 1.0
set m8_pitch 6.0
# M9 is drawn in fingers of at most 2 um, the rule deck's greatest width: each strap is a group
# of fingers, and each pad a slotted square.
set m9_width 2.0
set m9_finger_spacing 1.0
set m9_fingers 5
set m9_spacing 2.0

# V6 and V7 cuts 46 nm apart and V8 cuts 74 nm apart: the default via arrays above M6 are
# denser than the ASAP7 rule deck allows.
set v6_cut_pitch 0.078
set v7_cut_pitch 0.078
set v8_cut_pitch 0.114

# bumps
set bump_pitch 50.0
set pad_size 16.0
set pad_fingers 5

# placement
set place_density 0.60

# Registers at the tile outputs stay in a band this deep under each south tile.
set tile_output_depth 8.1

# Nets into the tiles of several columns get a buffer for each column from this far under its
# south tile down, on this many levels this far apart.
set column_buffer BUFx4f_ASAP7_75t_L
set column_buffer_depth 12.0
set column_buffer_spread 4.0
set column_buffer_levels 10

# drop estimate
# Peak power until a power run gives it, in mW: each tile, each macro by name, and the top's
# own cells, taken at 1.25 times at the power corner's supply.
set tile_power_mw 6.0
set macro_power_mw [dict create fakeram7_256x256 5.0 fakeram_256x64 1.5 fakeregfile_128x64 1.5]
set top_cells_power_mw 12.0
set power_margin 1.25
set supply_volts 0.7

# clock tree
# The skew bound keeps every port register well within 30 ps of the mean arrival that the
# port budgets count from.
set clock_root BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew 20

# Each SRAM's clock pins hang on a buffer of their own, fed from the tree within this reach in
# um, this far ahead of the registers' mean arrival in ps, which eases the macros' 50 ps of input
# hold. A lead of 50 ps left most inputs without a delay cell, but a late control register then
# missed the macros' 50 ps of address setup on global routes by 15 ps.
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_gate_cell ICGx4_ASAP7_75t_L
# Each speed grade's lead is derived in the specification's clock trees.
set sram_clock_lead [dict get {1125 30 1200 30} $::env(VFE_GRADE)]
set sram_clock_reach 80

# Output port registers of clk that run this far ahead of the mean at SS, in ps, get a buffer
# of their own below their leaf. A BUFx4 above the result stream's leaves added 32 ps at SS,
# twice what they lacked.
set port_clock_early 6.0
set port_clock_buffer BUFx12f_ASAP7_75t_L

# repair
# Hold is repaired at SS and FF with 1 ps in hand, as in the tile, and delays a net only where
# every path through it keeps 60 ps of setup. The ends that this leaves, such as the result
# stream's output ports, whose budget leaves them less, get their delay at their own pin.
set hold_margin 1
set hold_setup_margin 60

# The repair on extracted wires keeps more, since the route of the nets it changes moves hold by a
# few ps: 1 ps before that route left -1.2 ps after it.
set routed_hold_margin 8

# routing
# Each call of the detailed router ends after this many seconds, and the nets left shorted on
# M7 over a tile are routed again up to this many times.
set bottom_layer M2
set top_layer M7
set route_time_limit 1200
set route_rounds 4

# eco
set port_buffer BUFx4f_ASAP7_75t_L
# A long wire split for slew takes the strongest buffer: a BUFx4f half way along a 200 um wire
# from the mode register to an SRAM's write data took 147 ps at SS.
set slew_buffer BUFx12f_ASAP7_75t_L
set port_buffer_reach 30.0
set fillers {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
