# vfe_tile floorplan

source flow/common/setup.tcl
open_stage netlist
read_constraints

# outline
# The core is sized from the synthesized cell area at 58% and kept square on the row and site grid.
set site_width 0.054
set row_height 0.270
set utilisation 0.58
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set side [expr {sqrt($cell_area / $utilisation)}]
set rows [expr {int(ceil($side / $row_height))}]
set sites [expr {int(ceil($side / $site_width))}]
puts "floorplan: cell area [format %.1f $cell_area] um2, core [format %.2f [expr {$sites * $site_width}]] x [format %.2f [expr {$rows * $row_height}]] um"

# The south margin holds the pins; the others are two rows wide.
initialize_floorplan -site asap7sc7p5t -rows $rows -sites $sites -core_space {1.08 0.54 0.54 0.54}
source $platform/openRoad/make_tracks.tcl

# routing layers
set_routing_layers -signal M2-M6 -clock M2-M6

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

save_stage 1_floorplan
