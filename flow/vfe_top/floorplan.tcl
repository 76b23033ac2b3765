# vfe_top floorplan

source flow/vfe_top/setup.tcl
open_stage netlist
read_top_constraints
set db_block [ord::get_db_block]

# tile outline
set tile_master [[ord::get_db] findMaster vfe_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set line_width [um [[[ord::get_db] findMaster $line_macro] getWidth]]
set line_height [um [[[ord::get_db] findMaster $line_macro] getHeight]]

# die
# The die is fixed by the specification's outline table. The array starts half a channel inside
# the core, and the array, a channel east of the north row and the keep-out must fit across it.
set site_width 0.054
set row_height 0.270
lassign [exec python3 scripts/outline.py vfe_top] die_width die_height margin_west margin_south margin_east margin_north
set column_pitch [snap [expr {$tile_width + $tile_channel}] $tile_grid]
set side_gap [expr {($column_pitch - $tile_width) / 2}]
set array_left [expr {ceil(($margin_west + $side_gap) / $tile_grid - 1e-6) * $tile_grid}]
set array_right [expr {$array_left + ($tile_columns - 1) * $column_pitch + $tile_width}]
set width_needed [expr {$array_right + 2 * $side_gap + $keepout_size}]
if {$width_needed > $die_width + 1e-6} {
    error [format "floorplan: the array and the keep-out need %.3f um across a die of %.3f um" $width_needed $die_width]
}
set core_left $margin_west
set core_bottom $margin_south
set core_right [expr {$die_width - $margin_east}]
set core_top [expr {$die_height - $margin_north}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: tile %.2f x %.2f um, column pitch %.2f um, die %.2f x %.2f um (%.2f:1)" \
    $tile_width $tile_height $column_pitch $die_width $die_height [expr {$die_width / $die_height}]]

# keep-out
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]
create_blockage -region [list $keepout_left $keepout_bottom $die_width $die_height]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $db_block $layer [dbu $keepout_left] [dbu $keepout_bottom] [dbu $die_width] [dbu $die_height]
}

# Shorten the rows that reach into the keep-out, so that no tap lands there.
foreach row [$db_block getRows] {
    set box [$row getBBox]
    if {[um [$box yMax]] <= $keepout_bottom} continue
    set sites [expr {int(floor(([dbu $keepout_left] - [$box xMin]) / [dbu $site_width]))}]
    set name [$row getName]
    set site [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $db_block $name $site {*}$origin $orient HORIZONTAL $sites [dbu $site_width]
}
puts [format "floorplan: keep-out %.2f to %.2f um in x, %.2f to %.2f um in y" $keepout_left $die_width $keepout_bottom $die_height]

# tiles and macros
source flow/vfe_top/macros.tcl

# routing layers
set_routing_layers -signal M2-M7 -clock M2-M7

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 1_floorplan
