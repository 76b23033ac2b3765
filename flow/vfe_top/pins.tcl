# vfe_top pins

# Ports matching a list of patterns, in the order of the patterns.
proc ports_of {patterns} {
    set ports {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[$bterm getSigType] in {POWER GROUND}} continue
            if {[string match $pattern $name] && $name ni $ports && $name ni $found} { lappend found $name }
        }
        if {![llength $found]} { error "pins: no port matches $pattern" }
        lappend ports {*}[lsort -dictionary $found]
    }
    return $ports
}

# Spread ports evenly over a stretch of the west or south edge, alternating two layers, each
# pin on a track of its layer.
set pin_layers {M3 {0.009 0.036 0.018} M4 {0.012 0.048 0.024} M5 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set placed_ports {}
proc place_group {ports edge from to layers} {
    global pin_layers placed_ports
    set slot [expr {($to - $from) / [llength $ports]}]
    set index 0
    foreach name $ports {
        set layer [lindex $layers [expr {$index % 2}]]
        lassign [dict get $pin_layers $layer] offset pitch width
        set along [expr {$from + ($index + 0.5) * $slot}]
        set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list 0 $along] -pin_size [list 0.216 $width] -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along 0] -pin_size [list $width 0.216] -force_to_die_boundary
        }
        lappend placed_ports $name
        incr index
    }
    puts [format "pins: %3d on the %s edge from %.2f to %.2f um, %.3f um apart (%s)" \
        [llength $ports] $edge $from $to $slot [lindex $ports 0]]
}

# edges of the macro strip
set line_macros [stripe_instances $line_macro]
set strip_top [um [[[lindex $line_macros 0] getBBox] yMax]]
set strip_right 0
foreach inst $line_macros {
    set strip_right [expr {max($strip_right, [um [[$inst getBBox] xMax]])}]
}
set south_row [um [[[lindex [stripe_instances vfe_tile] 0] getBBox] yMin]]

# pixel stream
# The pixel stream enters on the west edge level with the band between the line buffers and
# the tiles, where the input registers feed the strip eastwards.
set pixel_ports [ports_of {s_axis_tdata?[0-9]? s_axis_tdata?[12][0-9]? s_axis_tdata?3[01]?
    s_axis_tvalid s_axis_tuser s_axis_tlast s_axis_tready s_axis_tdata*}]
place_group $pixel_ports west [expr {$strip_top + 2}] [expr {$south_row - 2}] {M4 M6}

# test and clock pins under the line-buffer channels
# Each channel takes the scan ports of its two tiles and one top chain. The channel under the
# middle of the die also takes the core clock, its reset and the test controls, so that their
# trees start from the middle.
set middle_column [expr {$tile_columns / 2}]
for {set column 0} {$column < $tile_columns} {incr column} {
    set west [lindex $line_macros [expr {2 * $column}]]
    set east [lindex $line_macros [expr {2 * $column + 1}]]
    set from [expr {[um [[$west getBBox] xMax]] + $channel_pin_margin}]
    set to [expr {[um [[$east getBBox] xMin]] - $channel_pin_margin}]
    set patterns {}
    for {set chain [expr {6 * $column}]} {$chain < 6 * $column + 6} {incr chain} {
        lappend patterns scan_in?$chain? scan_out?$chain?
    }
    set top_chain [expr {24 + $column}]
    lappend patterns scan_in?$top_chain? scan_out?$top_chain?
    if {$column == $middle_column} {
        set patterns [concat [lrange $patterns 0 5] {clk rst_n test_mode scan_en} [lrange $patterns 6 end]]
    }
    place_group [ports_of $patterns] south $from $to {M3 M5}
}

# result stream and register port under the east column
# The register port sits under the score-line stacks and the result stream under the queues,
# where the merger and the output register are.
set east_ports [ports_of {scan_in?28? scan_out?28? reg_clk reg_rst_n reg_req reg_write reg_addr* reg_wdata*
    reg_ack reg_rdata* reg_irq scan_in?29? scan_out?29? m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata*}]
place_group $east_ports south [expr {$strip_right + 1}] [expr {$core_right - 1}] {M3 M5}

# Every signal port has a place.
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed_ports} { error "pins: port [$bterm getName] has no place" }
}
