# Hold-repair cells and their paths

if {$::env(LAYOUT_BLOCK) eq "vfe_top"} {
    source flow/vfe_top/setup.tcl
} else {
    source flow/common/setup.tcl
}
set corner [lindex $corners 0]
if {[llength $corners] != 1} { error "hold_classes: one corner per session, not $corners" }

# layout, constraints and wires
# The flow's constraints free scan_en, as repair saw them, so that the scan-in paths are timed.
read_def $::env(LAYOUT_DEF)
set ::clock_tree_built 1
if {$block eq "vfe_top"} { read_top_constraints } else { read_constraints }
read_spef $::env(LAYOUT_SPEF)
report_parasitic_annotation -report_unannotated > $build/annotation_$corner.rpt
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set db_block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain {name} { return [string map {\\ {}} $name] }

# Return the timing end pins that a hold cell's output reaches: through further hold cells,
# and through the port buffers and gates that stand before some of the registers and macros.
proc is_end {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return 1 }
    foreach pattern {DFF* SDF* ICG* DHL* DLL* ASYNC*} {
        if {[string match $pattern [$master getName]]} { return 1 }
    }
    return 0
}

proc end_loads {inst} {
    global visited
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            if {[is_end [$load getInst]]} {
                lappend found $load
            } else {
                lappend found {*}[end_loads [$load getInst]]
            }
        }
        lappend found {*}[$net getBTerms]
    }
    return $found
}

# Return the first driver on a hold cell's input that is no hold cell.
proc root_driver {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            if {[string match hold* [$source getName]]} { return [root_driver $source] }
            return [list $driver [$net getName]]
        }
        return [list [lindex [$net getBTerms] 0] [$net getName]]
    }
}

proc term_name {term} {
    if {[catch {$term getInst} inst]} { return [list [$term getName] port port] }
    return [list "[$inst getName]/[[$term getMTerm] getName]" [[$inst getMaster] getName] [[$term getMTerm] getName]]
}

# Return the clock pin of a register, macro or tile.
proc clock_pin {inst} {
    return [get_pins -quiet -of_objects $inst -filter "name == CLK || name == clk"]
}

# Return the driver of a clock pin's net, the leaf buffer or clock gate.
proc clock_leaf {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [plain [[$iterm getInst] getName]] }
    }
    return -
}

set hold_cells {}
foreach inst [$db_block getInsts] {
    if {[string match hold* [$inst getName]]} { lappend hold_cells $inst }
}
puts "hold_classes: $block $corner, [llength $hold_cells] hold cells"

# Return the output pin of an instance.
proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Return the load pins of a net: instance inputs and output ports.
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend loads $bterm }
    }
    return $loads
}

# Return whether a load pin is a timing end: a register, gate or latch input other than its
# clock, an SRAM or tile input, or an output port.
proc is_end_term {term} {
    if {[catch {$term getInst} inst]} { return 1 }
    if {![is_end $inst]} { return 0 }
    set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
    if {$pin eq "" || [get_property $pin is_register_clock]} { return 0 }
    return 1
}

# Follow a hold cell's output through further hold cells to the first net that has another load.
# Return that net and its loads.
proc chain_end {inst} {
    set net [[output_term $inst] getNet]
    if {$net eq "NULL"} { return [list NULL {}] }
    set loads [net_loads $net]
    if {[llength $loads] == 1 && ![catch {[lindex $loads 0] getInst} next] && [string match hold* [$next getName]]} {
        return [chain_end $next]
    }
    return [list $net $loads]
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [[$iterm getNet] getName] }
    }
    return -
}

# Return a slack as the table writes it, with an unconstrained pin as INF.
proc slack_text {value} {
    if {$value eq "" || abs($value) > 1e20} { return INF }
    return $value
}

proc out_pin {inst} {
    return [get_pins "[$inst getName]/[[[output_term $inst] getMTerm] getName]"]
}

set setup_critical_ps 60.0

if {$corner eq "SS"} {
    # Write the setup slack of each hold cell's root driver pin at SS.
    set out [open $build/setup_$corner.tsv w]
    puts $out "cell\troot_pin\troot_net\tsetup_slack_ps"
    foreach inst $hold_cells {
        lassign [root_driver $inst] driver net
        set pin_name [lindex [term_name $driver] 0]
        set pin [get_pins -quiet $pin_name]
        if {$pin eq ""} { set pin [get_ports [$driver getName]] }
        set slack [get_property $pin slack_max]
        puts $out "[plain [$inst getName]]\t[plain $pin_name]\t[plain $net]\t$slack"
    }
    close $out
    puts "hold_classes: setup slacks in $build/setup_$corner.tsv"

    # Write the setup slack through each hold cell's output, where its chain ends and, below the
    # setup-critical slack, the end of the worst setup path through it.
    set out [open $build/ahead_$corner.tsv w]
    puts $out "cell\tmaster\tout_pin\tinput_net\troot_net\tchain_net\tfanout\ton_path\tpath_end\tpath_end_setup_ps\tsetup_slack_ps\tsetup_end"
    set critical 0
    foreach inst $hold_cells {
        set pin [out_pin $inst]
        set slack [slack_text [get_property $pin slack_max]]
        lassign [chain_end $inst] net loads
        set chain_net [expr {$net eq "NULL" ? "-" : [plain [$net getName]]}]
        set on_path [expr {[llength $loads] == 1 && [is_end_term [lindex $loads 0]]}]
        set path_end -
        set path_end_setup -
        if {$on_path} {
            set path_end [lindex [term_name [lindex $loads 0]] 0]
            set end_pin [get_pins -quiet $path_end]
            if {$end_pin eq ""} { set end_pin [get_ports $path_end] }
            set path_end_setup [slack_text [get_property $end_pin slack_max]]
        }
        set setup_end -
        if {$slack ne "INF" && $slack < $setup_critical_ps} {
            incr critical
            set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1]
            if {![llength $paths]} { error "hold_classes: no setup path through [get_full_name $pin]" }
            set setup_end [get_full_name [get_property [lindex $paths 0] endpoint]]
        }
        lassign [root_driver $inst] driver root_net
        puts $out [join [list [plain [$inst getName]] [[$inst getMaster] getName] [plain [get_full_name $pin]] \
            [plain [input_net $inst]] [plain $root_net] $chain_net [llength $loads] $on_path [plain $path_end] \
            $path_end_setup $slack [plain $setup_end]] \t]
    }
    close $out
    puts "hold_classes: $critical hold cells under $setup_critical_ps ps of setup, in $build/ahead_$corner.tsv"
    puts "hold_classes: done"
    exit
}

# Write the worst hold path through each hold cell's output at FF and where it ends.
set out [open $build/through_$corner.tsv w]
puts $out "cell\thold_slack_ps\thold_end"
foreach inst $hold_cells {
    set pin [out_pin $inst]
    set slack [slack_text [get_property $pin slack_min]]
    set hold_end -
    if {$slack ne "INF"} {
        set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1]
        if {![llength $paths]} { error "hold_classes: no hold path through [get_full_name $pin]" }
        set hold_end [get_full_name [get_property [lindex $paths 0] endpoint]]
    }
    puts $out "[plain [$inst getName]]\t$slack\t[plain $hold_end]"
}
close $out
puts "hold_classes: hold through each cell in $build/through_$corner.tsv"

# Write each hold cell with its master, area and end load pins.
set out [open $build/cells.tsv w]
puts $out "cell\tmaster\tarea_um2\tload_pin\tload_master\tload_term"
set end_pins {}
foreach inst $hold_cells {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set visited {}
    set loads [lsort -unique [end_loads $inst]]
    if {![llength $loads]} { puts $out "[plain [$inst getName]]\t[$master getName]\t$area\t-\t-\t-" }
    foreach load $loads {
        lassign [term_name $load] pin_name load_master load_term
        puts $out "[plain [$inst getName]]\t[$master getName]\t$area\t[plain $pin_name]\t$load_master\t$load_term"
        dict set end_pins $pin_name 1
    }
}
close $out
puts "hold_classes: [dict size $end_pins] end pins"

# Write the worst hold path to each end pin: where it starts, the clock arrivals at both ends
# and whether it passes a block output pin on the way.
set out [open $build/paths_$corner.tsv w]
puts $out "end_pin\tstart_pin\tstart_master\tslack_ps\tlaunch_ps\tcapture_ps\tlaunch_leaf\tcapture_leaf\tblock_output"
set pins {}
foreach pin_name [dict keys $end_pins] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} { set pin [get_ports $pin_name] }
    lappend pins $pin
}
set paths [find_timing_paths -path_delay min -to $pins -group_path_count [llength $pins] -endpoint_path_count 1 -unique_paths_to_endpoint]
foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_master port
    set launch_ps 0.0
    set launch_leaf -
    if {![$start is_top_level_port]} {
        set start_master [get_property [$start instance] ref_name]
        set clock_pin [clock_pin [$start instance]]
        if {$clock_pin ne ""} {
            set launch_ps [get_property $clock_pin arrival_min_rise]
            set launch_leaf [clock_leaf $clock_pin]
        }
    }
    set capture_leaf -
    if {![$end is_top_level_port]} {
        set clock_pin [clock_pin [$end instance]]
        if {$clock_pin ne ""} { set capture_leaf [clock_leaf $clock_pin] }
    }
    set block_output -
    foreach point [get_property $path points] {
        set point_pin [get_property $point pin]
        if {[$point_pin is_top_level_port]} continue
        if {[get_property [$point_pin instance] ref_name] eq "vfe_tile" && [get_property $point_pin direction] eq "output"} {
            set block_output [get_full_name $point_pin]
        }
    }
    puts $out [join [list [plain [get_full_name $end]] [plain [get_full_name $start]] $start_master \
        [get_property $path slack] $launch_ps [sta::format_time [$path target_clk_delay] 3] \
        $launch_leaf $capture_leaf [plain $block_output]] \t]
}
close $out
puts "hold_classes: [llength $paths] hold paths in $build/paths_$corner.tsv"

# Report the worst hold paths into the end pins in full.
report_checks -path_delay min -to $pins -group_path_count 5 -format full_clock_expanded -digits 2 > $build/hold_paths_$corner.rpt
puts "hold_classes: done"
