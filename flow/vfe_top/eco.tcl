# vfe_top repair of the routed layout

source flow/vfe_top/setup.tcl
set ::clock_tree_built 1
open_stage 8_route
read_top_constraints
set db_block [ord::get_db_block]

# Take the fillers out, so that moved and new cells find room.
remove_fillers
global_route -start_incremental

# Part the nets that share an M7 track over a tile. No layer over a tile runs across, so the
# router's windows cannot move such a wire off its track, and rerouting both nets from scratch
# picks the same track again. A blockage on that track over the shorted stretch sends both
# elsewhere while they are routed anew; it goes again once they are routed.
set blockages {}
set parted {}
set m7 [[ord::get_db_tech] findLayer M7]
foreach short [m7_shorts $build/reports/8_route_drc.rpt] {
    lassign $short x first second y0 y1
    lappend blockages [odb::dbObstruction_create $db_block $m7 [dbu [expr {$x - 0.016}]] [dbu $y0] [dbu [expr {$x + 0.048}]] [dbu $y1]]
    foreach name [list $first $second] {
        set wire [[$db_block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend parted $name
    }
    puts [format "eco: M7 short at x %.3f um from %.1f to %.1f um between %s and %s routed again" $x $y0 $y1 $first $second]
}
global_route -end_incremental
detailed_route -output_drc $build/reports/9_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# hold repair on extracted wires
# Setup is left alone: the routed layout meets it with over 100 ps at SS, and a setup pass here
# resized 30,000 cells, most of them down, and lost 170 ps once they were routed again.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_slacks $build/reports/9_eco_before_slack.rpt
global_route -start_incremental

# port buffers
# Give every input port that meets logic a buffer of its own, as sign-off asks of a block. A
# port whose first buffer stands far from its pin gets one at the pin: repair leaves the wire
# from a port alone, and the 135 um from scan_in[12] to its buffer missed the slew limit.
set core [$db_block getCoreArea]
set port_buffers 0
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in {clk reg_clk}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    lassign [$bterm getFirstPinLocation] - pin_x pin_y
    set bare 0
    set reach 0.0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set bare 1 }
        lassign [$iterm getAvgXY] - x y
        set reach [expr {max($reach, [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]])}]
    }
    if {!$bare && $reach <= $port_buffer_reach} continue
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax])}]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] -location [list [um $x] [um $y]] \
        -buffer_name port_buffer -net_name port_net
    incr port_buffers
}

# Output ports that share their net with other loads, or that a tile drives straight, get a
# buffer of their own as well. Hold repair buffered the tiles' scan outputs before; once it
# padded only what missed, they had none.
foreach bterm [$db_block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set driver [$net getFirstOutput]
    set from_block [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
    if {[llength [$net getITerms]] < 2 && !$from_block} continue
    insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] -buffer_name port_buffer -net_name port_net
    incr port_buffers
}
puts "eco: $port_buffers ports buffered"

# test mode net
# test_mode is held by case analysis, so repair left its net with all its loads: 36 clock
# gate enables saw up to 0.64 ns of slew at SS. Free it while slew and load are repaired.
# Keep 10% of each slew limit in hand for what the last route adds.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 10
set_case_analysis 0 [get_ports test_mode]

repair_hold $routed_hold_margin $hold_setup_margin -skip_size_down
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route the nets that changed.
detailed_route -output_drc $build/reports/9_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit
check_antennas -report_file $build/reports/9_eco_antennas.rpt

# slew on the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco_routed.spef
read_spef $build/9_eco_routed.spef
global_route -start_incremental
# Split the long wires that still miss their slew limit with a buffer. These are the
# reference select's AND-OR terms, which run 130 um from the line buffers to the reference
# registers and which repair_design leaves whole on a routed layout.
with_output_to_variable text { report_check_types -max_slew -violators }
set violators [lmap {- name} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {set name}]
# Sign-off read 322.8 ps against the kit's 320 ps at a register below a tile, on a tile
# output's 70 um wire, where this session read 307.7 ps. So the cell inputs over 95% of that
# limit are split too, read against a design limit that goes back to the cell libraries'
# default of 4 ns after the query.
set_max_transition [expr {0.95 * 320}] [current_design]
with_output_to_variable text { report_check_types -max_slew -violators }
set_max_transition 4000 [current_design]
foreach {- name} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {$name in $violators || [[[[sta::sta_to_db_pin [get_pins $name]] getInst] getMaster] isBlock]} continue
    lappend violators $name
}
set split 0
foreach pin_name $violators {
    set pin [get_pins $pin_name]
    if {![[sta::sta_to_db_pin $pin] isInputSignal]} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] - x0 y0
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x1 y1
    # A column buffer keeps its place and cell, but its input wire may still be split.
    set load [[sta::sta_to_db_pin $pin] getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    # Put the buffer a quarter of the way from the driver, which is often a small gate: half way, an
    # AO21x2 drove 40 um of wire and its buffer took 139 ps at SS.
    insert_buffer -buffer_cell $slew_buffer -load_pins $pin -location [list [um [expr {0.75 * $x0 + 0.25 * $x1}]] [um [expr {0.75 * $y0 + 0.25 * $y1}]]] \
        -buffer_name slew_buffer -net_name slew_net
    $load setDoNotTouch $kept
    incr split
}
puts "eco: $split long wires split for slew"

# Sharper edges after the splits speed up some short paths: repair their hold again.
repair_hold $routed_hold_margin $hold_setup_margin -skip_size_down
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $build/reports/9_eco_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit

# Fill every gap in the rows again.
filler_placement $fillers
global_connect
check_placement -verbose

# Save before extraction, which drops the router's patches.
save_stage 9_eco $fillers

# reports on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_eco.spef
read_spef $build/9_eco.spef
report_slacks $build/reports/9_eco_slack.rpt
report_clock_skew > $build/reports/9_eco_tree.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner >> $build/reports/9_eco_tree.rpt
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/9_eco_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/9_eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/9_eco_limits.rpt
report_design_area > $build/reports/9_eco_area.rpt
