# vfe_tile routing

source flow/common/setup.tcl
source flow/vfe_tile/settings.tcl
set stage $::env(LAYOUT_STAGE)
set ::clock_tree_built 1

if {$stage eq "global"} {
    open_stage 6_clock
    read_constraints

    # global route
    set_routing_layers -signal $bottom_layer-$top_layer -clock $bottom_layer-$top_layer
    global_route -congestion_report_file $build/reports/7_congestion.rpt -verbose

    # repair on global routes
    estimate_parasitics -global_routing
    repair_design
    global_route -start_incremental
    repair_timing -setup -repair_tns 100
    set ::hold_parasitics {estimate_parasitics -global_routing}
    repair_hold $hold_margin $hold_setup_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/7_congestion.rpt
    check_placement -verbose

    # reports
    estimate_parasitics -global_routing
    report_slacks $build/reports/7_groute_slack.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/7_groute_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/7_groute_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/7_groute_limits.rpt
    report_design_area > $build/reports/7_groute_area.rpt
    save_stage 7_groute
}

if {$stage eq "detail"} {
    open_stage 7_groute
    read_constraints

    # detailed route
    detailed_route -output_drc $build/reports/8_route_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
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
    report_slacks $build/reports/8_route_slack.rpt
    report_clock_skew > $build/reports/8_route_tree.rpt
    foreach corner $corners {
        report_clock_latency -scenes $corner >> $build/reports/8_route_tree.rpt
    }
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/8_route_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/8_route_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/8_route_limits.rpt
    report_design_area > $build/reports/8_route_area.rpt
}
