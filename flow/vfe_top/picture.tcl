# vfe_top layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef $::env(LAYOUT_BLOCK_LEFS) {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Draw the cells over the die without the supply grid, then the grid above M6 alone.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [expr {[$die xMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
set resolution [expr {[info exists ::env(LAYOUT_RESOLUTION)] ? $::env(LAYOUT_RESOLUTION) : 0.25}]
save_image -area $area -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/Welltap false} \
    $::env(LAYOUT_IMAGE)
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6} {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -resolution $resolution {*}$hidden -display_option {Nets/Power true} -display_option {Nets/Ground true} \
    [string map {.png _grid.png} $::env(LAYOUT_IMAGE)]
