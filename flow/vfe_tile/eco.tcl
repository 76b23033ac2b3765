# vfe_tile routed repair

source flow/common/setup.tcl
source flow/vfe_tile/settings.tcl
set ::clock_tree_built 1
open_stage 8_route
read_constraints
read_spef $build/8_route.spef
set block_db [ord::get_db_block]

# Repair on the extracted wires only what misses there. A routed tile that meets setup, and
# hold with its margin, at every corner passes on unchanged.
set missed 0
foreach side {max min} {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    set slack [lindex $text end]
    puts "eco: worst [expr {$side eq "max" ? "setup" : "hold"}] slack $slack ps on extracted wires"
    if {$slack < ($side eq "max" ? 0 : $routed_hold_margin)} { set missed 1 }
}

# A net's pins with their cells' masters, places and orientations.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}

if {$missed} {
    # Note each signal net's pins and their cells' masters and places, to find the nets that
    # the repair changes.
    set before {}
    foreach net [$block_db getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set before [$net getName] [net_pins $net]
    }

    # repair
    remove_fillers
    global_route -start_incremental
    repair_timing -setup -repair_tns 100
    repair_hold $routed_hold_margin $hold_setup_margin
    detailed_placement

    # Route again every net whose pins, cells or places changed.
    set changed 0
    foreach net [$block_db getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr changed
    }
    puts "eco: $changed nets to route again"
    global_route -end_incremental -congestion_report_file $build/reports/9_eco_congestion.rpt
    detailed_route -output_drc $build/reports/9_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
    check_antennas -report_file $build/reports/9_eco_antennas.rpt
    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# Save before extraction, which drops the router's patches.
save_stage 9_eco $fillers

# reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
report_slacks $build/reports/9_eco_slack.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/9_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/9_eco_hold.rpt
