# vfe_top clock tree

source flow/vfe_top/setup.tcl
source flow/vfe_top/ports.tcl
source flow/common/scan.tcl
open_stage 5_place
read_top_constraints
set db_block [ord::get_db_block]

# Price clock wires by M5, on which the tree's trunks run, rather than the platform's mean.
set_wire_rc -clock -layer M5

# Take the clock gates of the SRAMs off the clock while the tree is built. On the clock, the
# builder puts them on one tree with the tiles and clocks the macros far ahead of the registers.
# Each macro clock pin is driven by a gate of its own in the macro's wrapper, which gets a
# stronger cell: the smallest one missed the slew limit at the pin.
set sram_pins {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] eq "vfe_tile"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set gate ""
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq ""} { error "clock: [$inst getName]/[[$iterm getMTerm] getName] has no clock gate" }
        $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
        set gate_clock [$gate findITerm CLK]
        set net [$gate_clock getNet]
        if {$net eq "NULL" || [$net getName] ne "clk"} { error "clock: [$gate getName] is not on clk" }
        $gate_clock disconnect
        lappend sram_pins [list $iterm $gate_clock]
    }
}
puts "clock: [llength $sram_pins] SRAM clock gates taken off clk"

# tree
# The tiles' timing views give their insertion delay, so the tree reaches each tile's clock
# pin that much ahead of the top's registers.
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew

# Nets of the clk tree that no gate stands on, each with the buffer that drives it.
proc free_clock_nets {} {
    set found [dict create]
    set nets [list [[ord::get_db_block] findNet clk]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || [dict exists $found [$output getName]]} continue
            dict set found [$output getName] $inst
            lappend nets $output
        }
    }
    return $found
}

# Read the constraints again with the tree built, so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement

# Mean late clock arrival at the registers of clk.
proc mean_register_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_register_clock"] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

# Pick the free net within reach whose driver's late arrival, with a buffer and the wire to
# the point, comes nearest to the target. The wire adds about 0.1 ps a micron.
proc pick_clock_net {drivers x y target reach buffer_delay} {
    set best ""
    set best_error 1e30
    foreach driver $drivers {
        lassign $driver name driver_x driver_y arrival
        set distance [um [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        if {$distance > $reach} continue
        set error [expr {abs($arrival + $buffer_delay + 0.1 * $distance - $target)}]
        if {$error < $best_error} {
            set best_error $error
            set best $name
        }
    }
    if {$best eq ""} { error "clock: no free clock net within $reach um of ($x, $y)" }
    return $best
}

# Hang the clock gates of each SRAM on a buffer of their own beside the macro, fed from the free
# net of the tree that brings the macro nearest to the registers' mean less the lead. The
# buffer keeps the gates and their wire off the tree's own nets. Two rounds correct the guess
# by the arrival that the timer then reads at each macro.
set drivers {}
dict for {name driver} [free_clock_nets] {
    lassign [[$driver findITerm Y] getAvgXY] - x y
    lappend drivers [list $name $x $y [get_property [get_pins "[$driver getName]/Y"] arrival_max_rise]]
}
set target [expr {[mean_register_arrival] - $sram_clock_lead}]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set hung {}
foreach pair $sram_pins {
    lassign $pair iterm gate_clock
    set inst [$iterm getInst]
    if {![dict exists $hung [$inst getName]]} {
        lassign [$iterm getAvgXY] - x y
        set box [$inst getBBox]
        set x [expr {$x - [$box xMin] < [$box xMax] - $x ? [$box xMin] - [dbu 2.0] : [$box xMax] + [dbu 1.0]}]
        set name [string map {\\ {} [ _ ] {} . _} [$inst getName]]
        set buffer [odb::dbInst_create $db_block $buffer_master "clock_buffer_$name"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $db_block "clock_$name"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        dict set hung [$inst getName] [list $buffer $net $x $y 0.0]
    }
    lassign [dict get $hung [$inst getName]] buffer net
    $gate_clock connect $net
}
global_connect
for {set round 0} {$round < 3} {incr round} {
    dict for {name entry} $hung {
        lassign $entry buffer net x y correction
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [$db_block findNet [pick_clock_net $drivers $x $y [expr {$target - $correction}] $sram_clock_reach 20.0]]
    }
    estimate_parasitics -placement
    dict for {name entry} $hung {
        lassign $entry buffer net x y correction
        set inst [$db_block findInst $name]
        set pin_name [expr {[$inst findITerm clk] ne "NULL" ? "clk" : "wclk"}]
        set arrival [get_property [get_pins "$name/$pin_name"] arrival_max_rise]
        set error [expr {$arrival - $target}]
        puts [format "clock: round %d %s from %s at %.1f ps, %+.1f ps from the target" $round $name [[[$buffer findITerm A] getNet] getName] $arrival $error]
        dict set hung $name [list $buffer $net $x $y [expr {$correction + $error}]]
    }
}
foreach entry [dict values $hung] {
    set_dont_touch [get_cells [[lindex $entry 0] getName]]
    set_dont_touch [get_nets [[lindex $entry 1] getName]]
}

# Write the late clock arrival of each SRAM and tile clock pin against the mean of the
# registers, at the slowest corner of the session.
proc report_macro_clocks {file} {
    set out [open $file w]
    set sum 0.0
    set count 0
    foreach pin [get_pins -of_objects [all_registers -clock clk -cells] -filter "is_register_clock"] {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    set mean [expr {$sum / $count}]
    puts $out [format "mean clk arrival at %d registers %.1f ps" $count $mean]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
            set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
            set arrival [get_property $pin arrival_max_rise]
            puts $out [format "%-60s %8.1f ps, %+7.1f ps from the mean" [get_full_name $pin] $arrival [expr {$arrival - $mean}]]
        }
    }

    # port registers of clk
    set offsets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach inst [port_registers $bterm] {
            set pin [get_pins "[$inst getName]/CLK"]
            if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} continue
            set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
            lappend offsets $offset
            puts $out [format "port %-20s %-50s %+7.1f ps from the mean" [$bterm getName] [$inst getName] $offset]
        }
    }
    puts $out [format "port registers of clk: %d, offsets %+.1f to %+.1f ps" [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    close $out
}

# Bring the output ports' registers to the mean arrival that their budgets count from. Those of
# clk that run ahead of the mean get a buffer of their own below their leaf, shared with the
# early port registers of the same leaf. In release 1.1 the result stream's registers stood
# under their own clock gate, 14 ps ahead at SS.
set mean [mean_register_arrival]
set early [dict create]
foreach bterm [$db_block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    foreach inst [port_registers $bterm] {
        set pin [get_pins "[$inst getName]/CLK"]
        if {[lsearch -exact [get_property $pin clocks] [get_clocks clk]] < 0} continue
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$offset < -$port_clock_early} {
            dict set early [[[$inst findITerm CLK] getNet] getName] [$inst getName] $offset
        }
    }
}
dict for {net registers} $early {
    set pins [get_pins [lmap name [dict keys $registers] { string cat $name /CLK }]]
    insert_buffer -buffer_cell $port_clock_buffer -net [get_nets $net] -load_pins $pins \
        -buffer_name port_clock_buffer -net_name port_clock_net
    puts [format "clock: %d port registers on %s delayed, from %+.1f ps" [dict size $registers] $net \
        [tcl::mathfunc::max {*}[dict values $registers]]]
}
estimate_parasitics -placement

# Order the top's own chains by clock leaf, so that most shift links need no hold delay.
restitch_scan_chains_by_leaf $build/reports/scan_chains.txt $build/reports/scan_chains_by_leaf.txt
detailed_placement
estimate_parasitics -placement

# repair
# Setup first, then hold at both corners; the fakeram inputs need 50 ps of hold.
repair_timing -setup -repair_tns 100
set ::hold_parasitics {estimate_parasitics -placement}
repair_hold $hold_margin $hold_setup_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_slacks $build/reports/6_clock_slack.rpt
report_clock_skew > $build/reports/6_clock_tree.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner >> $build/reports/6_clock_tree.rpt
}
report_macro_clocks $build/reports/6_clock_macros.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_clock_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_clock_hold.rpt
report_design_area > $build/reports/6_clock_area.rpt
save_stage 6_clock
