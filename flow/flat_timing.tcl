# Flat timing across the hierarchy

set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# Read the kit's libraries first, since the first sets the time unit, and the macros' last.
# Their output pins' timing groups (message 1212) are harmless.
suppress_msg 1212
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }

# Link the top with every block as its own netlist.
foreach netlist $::env(FLAT_NETLISTS) { read_verilog $netlist }
link_design $top

# Annotate each level's parasitics, a block's under its instance name.
read_spef $::env(FLAT_SPEF)
foreach {instance spef} $::env(FLAT_BLOCK_SPEFS) {
    puts "flat: parasitics of $instance from $spef"
    read_spef -path $instance $spef
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt

# Read the constraints on the built tree, as sign-off does.
set ::clock_tree_built 1
source $::env(FLAT_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

# Report the worst slack and total negative slack of each side.
set out [open $reports/summary.tsv w]
foreach side {max min} check {setup hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts $out "total\t$check\t$worst\t$total"
    puts "flat: $corner $check worst [format %.2f $worst] ps, total [format %.2f $total] ps"
}

# Sort the worst path to each endpoint by where it starts and ends: a port, the top or a block
# instance. Endpoints that no path reaches are left out.
set blocks [lmap {instance spef} $::env(FLAT_BLOCK_SPEFS) { set instance }]
proc place_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set name [get_full_name [$pin instance]]
    foreach block $::blocks {
        if {[string match "$block/*" $name]} { return $block }
    }
    return top
}
foreach side {max min} check {setup hold} {
    set paths [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach path $paths {
        set slack [get_property $path slack]
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        puts $out "path\t$check\t[place_of $start]\t[place_of $end]\t$slack\t[get_full_name $start]\t[get_full_name $end]"
    }
    puts "flat: $corner $check [llength $paths] endpoints sorted"
}
close $out

# Report the worst paths in full: overall, and across each block's pins in both directions.
foreach side {max min} check {setup hold} {
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
        > $reports/${check}_worst.rpt
    if {![llength $blocks]} continue
    set inputs {}
    set outputs {}
    foreach block $blocks {
        lappend inputs {*}[get_pins -quiet $block/* -filter "direction == input"]
        lappend outputs {*}[get_pins -quiet $block/* -filter "direction == output"]
    }
    report_checks -path_delay $side -through $inputs -group_path_count 10 -format full_clock_expanded -digits 2 \
        > $reports/${check}_into_blocks.rpt
    report_checks -path_delay $side -through $outputs -group_path_count 10 -format full_clock_expanded -digits 2 \
        > $reports/${check}_out_of_blocks.rpt
}
puts "flat: $corner reports in $reports"

# Write the earliest arrival at each block input, against the mean clock arrival of the block's
# registers. The block's minimum input delays come from these.
proc early_rise_fall {pin} {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set number {(-?[0-9.]+|---)}
    foreach line [split $text "\n"] {
        if {![regexp "^\\s*\\(clk \\^\\)\\s+r\\s+$number:$number\\s+f\\s+$number:$number" $line -> rise_early rise_late fall_early fall_late]} continue
        set earliest {}
        foreach value [list $rise_early $fall_early] {
            if {$value ne "---"} { lappend earliest $value }
        }
        if {![llength $earliest]} continue
        set middle [expr {$rise_early eq "---" || $rise_late eq "---" ? "" : ($rise_early + $rise_late) / 2.0}]
        return [list [tcl::mathfunc::min {*}$earliest] $middle]
    }
    return {}
}
if {[llength $blocks]} {
    set out [open $reports/block_inputs.tsv w]
    set registers [all_registers -edge_triggered -clock_pins]
    foreach block $blocks {
        set clock_pins [lsearch -all -inline -glob [lmap pin $registers { get_full_name $pin }] $block/*]
        set total 0.0
        set count 0
        foreach pin $clock_pins {
            set found [early_rise_fall [get_pins $pin]]
            if {![llength $found] || [lindex $found 1] eq ""} continue
            set total [expr {$total + [lindex $found 1]}]
            incr count
        }
        if {!$count} { error "flat: no register clock arrival found in $block" }
        set mean [expr {$total / $count}]
        puts $out "clock\t$block\t$count\t[format %.3f $mean]"
        foreach port [get_pins $block/* -filter "direction == input"] {
            set name [get_name $port]
            if {$name in {clk rst_n scan_en test_mode} || [string match scan_in* $name]} continue
            set earliest {}
            set loads [get_pins -quiet -of_objects [get_nets -quiet $block/$name] -filter "direction == input"]
            if {![llength $loads]} {
                puts $out "unloaded\t$block\t$name"
                continue
            }
            foreach load $loads {
                set found [early_rise_fall $load]
                if {[llength $found]} { lappend earliest [lindex $found 0] }
            }
            if {![llength $earliest]} {
                puts $out "untimed\t$block\t$name"
                continue
            }
            puts $out "input\t$block\t$name\t[format %.3f [expr {[tcl::mathfunc::min {*}$earliest] - $mean}]]"

            # Latest arrival at the loads, for the maximum input delay that the top uses.
            set latest {}
            foreach load $loads {
                foreach edge {rise fall} {
                    set arrival [get_property $load arrival_max_$edge]
                    if {$arrival ne "" && $arrival > -1e20} { lappend latest $arrival }
                }
            }
            if {[llength $latest]} {
                puts $out "input_late\t$block\t$name\t[format %.3f [expr {[tcl::mathfunc::max {*}$latest] - $mean}]]"
            }
        }
    }
    close $out
    puts "flat: $corner block input arrivals in $reports/block_inputs.tsv"
}
