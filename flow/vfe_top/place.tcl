# vfe_top placement

source flow/vfe_top/setup.tcl
source flow/common/scan.tcl
source flow/common/checks.tcl
source flow/vfe_top/chains.tcl
source flow/vfe_top/ports.tcl
set stage $::env(LAYOUT_STAGE)

# Write the slack and the worst paths of a stage.
proc report_stage {name} {
    global build
    report_worst_slack -max > $build/reports/${name}_slack.rpt
    report_tns >> $build/reports/${name}_slack.rpt
    report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
        -fields {slew cap input_pins fanout} > $build/reports/${name}_paths.rpt
}

# Keep room for wires in the channels between the tiles. The channel between the rows
# carries every tile pin and the reference trunk, so cells may fill only part of it while they
# are spread. The detailed placer refuses the taps under such a blockage, so it goes again
# before it. The channels between the columns carry the column buses and the tile outputs from
# the band to the pins and get no cells at all: the repair buffers that gathered there left
# the global route short of tracks beside them. Their taps go, as no cell needs them.
proc block_tile_channels {density} {
    set block [ord::get_db_block]
    set tiles [stripe_instances vfe_tile]
    set width [um [[[lindex $tiles 0] getMaster] getWidth]]
    set height [um [[[lindex $tiles 0] getMaster] getHeight]]
    set columns [lsort -real -unique [lmap inst $tiles {um [[$inst getBBox] xMin]}]]
    lassign [lsort -real -unique [lmap inst $tiles {um [[$inst getBBox] yMin]}]] south north
    set soft [create_blockage -region [list [lindex $columns 0] [expr {$south + $height}] \
        [expr {[lindex $columns end] + $width}] $north] -max_density $density]
    set taps 0
    foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
        set region [list [expr {$west + $width}] $south $east [expr {$north + $height}]]
        create_blockage -region $region
        lassign [lmap value $region {dbu $value}] x0 y0 x1 y1
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
            set box [$inst getBBox]
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr taps
            }
        }
    }
    puts "place: channels between the tile columns blocked, $taps taps removed"
    return [list $soft]
}

# Spread the cells at the foot of the line-buffer channels. The reference select gathers there
# from every stripe, beside the pins of two macros and the ports of the middle of the die, and
# its wires reach it over the macros on M6 alone: at 95% the detailed route left shorts there.
proc block_line_channels {depth density} {
    global line_macro
    set macros [stripe_instances $line_macro]
    set blockages {}
    foreach {west east} $macros {
        set x0 [um [[$west getBBox] xMax]]
        set x1 [um [[$east getBBox] xMin]]
        set y0 [um [[$west getBBox] yMin]]
        lappend blockages [create_blockage -region [list $x0 $y0 $x1 [expr {$y0 + $depth}]] -max_density $density]
    }
    puts "place: [llength $blockages] line-buffer channels held to $density% over their lowest $depth um"
    return $blockages
}

if {$stage eq "global"} {
    open_stage 3_scan
    read_top_constraints

    # port registers and channels
    fence_port_registers
    fence_tile_outputs $tile_output_depth
    set channel_blockages [block_tile_channels $channel_density]
    lappend channel_blockages {*}[block_line_channels $line_channel_depth $line_channel_density]

    # first placement
    # The placer weights nets by timing but leaves the netlist alone. Its own buffering put
    # 18,000 buffers on the top's long buses, twice what repair adds after it.
    global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

    # Stitch the top's chains by place: chains 24 to 28 hold the core clock's flops and chain 29
    # the register port's. The tiles keep chains 0 to 23 on their own ports.
    set report $build/reports/scan_chains.txt
    file delete $report
    set stitched [stitch_clock_chains clk \
        {scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28]} \
        {scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28]} $report {*first_stage*}]
    incr stitched [stitch_clock_chains reg_clk {scan_in[29]} {scan_out[29]} $report {*first_stage*}]
    set scan_flops [llength [lsearch -all [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] SDFH*]]
    if {$stitched != $scan_flops} { error "scan: $stitched of $scan_flops scan flip-flops are on a chain" }
    global_connect
    global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0 -incremental
    foreach blockage $channel_blockages { odb::dbBlockage_destroy $blockage }

    estimate_parasitics -placement
    check_flow $build/reports/4_global_checks.rpt
    report_stage 4_global
    save_stage 4_global
}

if {$stage eq "detail"} {
    open_stage 4_global
    read_top_constraints

    # column buffers
    buffer_tile_columns $column_buffer $column_buffer_depth $column_buffer_spread $column_buffer_levels
    global_connect
    estimate_parasitics -placement

    # repair
    # Setup repair skips its rebuffering pass, which prices area against the whole design, nine
    # tenths of it tiles and macros. With it, repair added 11,000 buffers and ended with less
    # slack after legalisation than sizing alone.
    repair_design
    repair_timing -setup -repair_tns 100 -skip_buffering

    # legal placement
    detailed_placement
    improve_placement
    check_placement -verbose

    # reports
    estimate_parasitics -placement
    report_stage 5_place
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/5_place_limits.rpt
    report_design_area > $build/reports/5_place_area.rpt
    save_stage 5_place

    # Route globally once to read the congestion of the placement; the routes are not kept.
    global_route -allow_congestion -congestion_report_file $build/reports/5_place_congestion.rpt
}
