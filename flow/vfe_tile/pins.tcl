# vfe_tile pins

# Order the pins along the south edge as the data flows, west to east: the window buses and
# the corner and descriptor results, then clock, reset and test, then the reference bus and
# the match results.
set pin_order {
    apron_pixels* col_pixels* col_valid col_row_start corner_threshold* mode_corner
    score_valid score* desc_start mode_descriptor desc_valid desc_bits*
    scan_in* test_mode scan_en clk rst_n scan_out*
    mode_matching match_clear query_load query_unit* ref_valid ref_index* ref_data*
    result_select* result_data*
}

set ports {}
foreach pattern $pin_order {
    set found {}
    foreach bterm [$block_db getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {[string match $pattern $name] && $name ni $ports && $name ni $found} { lappend found $name }
    }
    lappend ports {*}[lsort -dictionary $found]
}
foreach bterm [$block_db getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $ports} { error "pins: port [$bterm getName] has no place in the pin order" }
}

# M5 tracks under the supply straps
set strap_spans {}
foreach net {VDD VSS} {
    foreach swire [[$block_db findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend strap_spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
            }
        }
    }
}

# Alternate M3 and M5 slots evenly over the edge, one micron in from each corner; an M5 slot
# that meets a strap takes M3 instead.
set die [$block_db getDieArea]
set edge_left [expr {[$die xMin] / double($dbu) + 1.0}]
set edge_right [expr {[$die xMax] / double($dbu) - 1.0}]
set slot [expr {($edge_right - $edge_left) / [llength $ports]}]
set layers {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024}}
set index 0
foreach name $ports {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    set x [expr {$edge_left + ($index + 0.5) * $slot}]
    if {$layer eq "M5"} {
        foreach span $strap_spans {
            if {$x > [lindex $span 0] - 0.1 && $x < [lindex $span 1] + 0.1} { set layer M3 }
        }
    }
    lassign [dict get $layers $layer] offset pitch width
    set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x 0.108] -pin_size [list $width 0.216] -force_to_die_boundary
    incr index
}
puts "pins: [llength $ports] pins on the south edge, [format %.3f $slot] um apart"
