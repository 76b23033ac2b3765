# vfe_tile placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
set stage $::env(LAYOUT_STAGE)

if {$stage eq "global"} {
    open_stage 3_scan
    read_constraints

    # first placement
    global_placement -timing_driven -density 0.70

    # Stitch three chains by place, then let the placer pull the chain ends together.
    stitch_scan_chains {scan_in[0] scan_in[1] scan_in[2]} {scan_out[0] scan_out[1] scan_out[2]} \
        $build/reports/scan_chains.txt {*first_stage*}
    global_placement -timing_driven -density 0.70 -incremental

    estimate_parasitics -placement
    check_flow $build/reports/4_global_checks.rpt
    report_worst_slack -max > $build/reports/4_global_slack.rpt
    report_tns >> $build/reports/4_global_slack.rpt
    save_stage 4_global
}

if {$stage eq "detail"} {
    open_stage 4_global
    read_constraints
    estimate_parasitics -placement

    # port buffers
    buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

    # repair
    repair_design
    repair_timing -setup -repair_tns 100

    # legal placement
    detailed_placement
    improve_placement
    check_placement -verbose

    # reports
    estimate_parasitics -placement
    report_worst_slack -max > $build/reports/5_place_slack.rpt
    report_tns >> $build/reports/5_place_slack.rpt
    report_worst_slack -min >> $build/reports/5_place_slack.rpt
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} > $build/reports/5_place_paths.rpt
    report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -group_path_count 5 -format full_clock_expanded > $build/reports/5_place_internal.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_limits.rpt
    report_design_area > $build/reports/5_place_area.rpt
    save_stage 5_place
}
