# vfe_tile floorplan

source flow/common/setup.tcl
open_stage netlist
read_constraints

# outline
# The outline is fixed by the specification's outline table. Rows and sites are counted from the
# core that its margins leave, so a change of the RTL moves the utilisation and not the die.
set site_width 0.054
set row_height 0.270
lassign [exec python3 scripts/outline.py vfe_tile] die_width die_height margin_west margin_south margin_east margin_north
set sites [expr {int(round(($die_width - $margin_west - $margin_east) / $site_width))}]
set rows [expr {int(round(($die_height - $margin_south - $margin_north) / $row_height))}]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set core_area [expr {$sites * $site_width * $rows * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, core %d sites x %d rows, cell area %.1f um2, utilisation %.1f%%" \
    $die_width $die_height $sites $rows $cell_area [expr {100.0 * $cell_area / $core_area}]]

# The south margin holds the pins.
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space [list $margin_south $margin_north $margin_west $margin_east]
set die_box [[ord::get_db_block] getDieArea]
if {abs([$die_box dx] / double($dbu) - $die_width) > 0.001 || abs([$die_box dy] / double($dbu) - $die_height) > 0.001} {
    error "floorplan: die [expr {[$die_box dx] / double($dbu)}] x [expr {[$die_box dy] / double($dbu)}] um differs from the outline table"
}
source $platform/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal M2-M6 -clock M2-M6

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage 1_floorplan
