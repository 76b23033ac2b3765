# vfe_top routing

source flow/vfe_top/setup.tcl
set stage $::env(LAYOUT_STAGE)
set ::clock_tree_built 1

# Write the slack at each corner and the worst paths of a stage.
proc report_route_stage {name} {
    global build corners
    report_slacks $build/reports/${name}_slack.rpt
    report_clock_skew > $build/reports/${name}_tree.rpt
    foreach corner $corners {
        report_clock_latency -scenes $corner >> $build/reports/${name}_tree.rpt
    }
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/${name}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${name}_limits.rpt
    report_design_area > $build/reports/${name}_area.rpt
}

if {$stage eq "global"} {
    open_stage 6_clock
    read_top_constraints

    # global route
    # Routing stops here while any gcell edge is short of tracks.
    global_route -congestion_report_file $build/reports/7_congestion.rpt -verbose

    # repair on global routes
    # Slew and load are left to the repair on extracted wires. Here repair_design found 10
    # slew violations but buffered 22,000 nets that it judged too close to their limits or
    # in need of sharper edges over the tiles, with 34,000 buffers.
    estimate_parasitics -global_routing
    global_route -start_incremental

    # Repair hold ahead of setup, so that setup repair sizes around the delay cells. The other
    # order sped up paths that then took another 1,600 hold cells.
    set ::hold_parasitics {estimate_parasitics -global_routing}
    repair_hold $hold_margin $hold_setup_margin
    repair_timing -setup -repair_tns 100 {*}[tool_options global_route_setup]
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt
    check_placement -verbose

    # reports
    estimate_parasitics -global_routing
    report_route_stage 7_groute
    save_stage 7_groute
}

if {$stage eq "detail"} {
    open_stage 7_groute
    read_top_constraints
    set db_block [ord::get_db_block]

    # detailed route
    set report $build/reports/8_route_drc.rpt
    detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -droute_time_limit $route_time_limit

    # Route again the nets of every short. No layer over a tile runs across, so the router's
    # windows cannot move a wire that shares an M7 track over a tile, and the short stays for the
    # tile's whole height. Rerouted together from scratch, both nets of such a pair often took one
    # track again, so only the second net of each M7 pair is routed again, around the first,
    # which keeps its wire. Both nets of any other short are routed again.
    for {set round 0} {$round < $route_rounds} {incr round} {
        set file [open $report]
        set text [read $file]
        close $file
        set kept {}
        foreach short [m7_shorts $report] {
            lassign $short x first second
            if {$second ni $kept} { lappend kept $first }
        }
        set nets {}
        foreach {- first second} [regexp -all -inline {violation type: Short\s+srcs: net:(\S+) net:(\S+)\s+bbox = \([^)]*\) - \([^)]*\) on Layer M\d} $text] {
            lappend nets $first $second
        }
        set nets [lsort -unique $nets]
        if {![llength $nets]} break
        set rerouted {}
        foreach name $nets {
            if {$name in $kept} continue
            set wire [[$db_block findNet $name] getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            lappend rerouted $name
        }
        puts "route: round $round, [llength $rerouted] nets with shorts routed again, [llength $kept] kept"
        detailed_route -output_drc $report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -droute_time_limit $route_time_limit
    }
    check_antennas -report_file $build/reports/8_route_antennas.rpt

    # Fill every gap in the rows, so that wells and implants run on. The fillers hold only the
    # rails on M1, so they can follow routing.
    filler_placement $fillers
    global_connect
    check_placement -verbose

    # Save before extraction, which drops the router's patches.
    save_stage 8_route $fillers

    # reports on extracted wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/8_route.spef
    read_spef $build/8_route.spef
    report_route_stage 8_route
}
