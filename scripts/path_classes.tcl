# Setup path classes of one level

set level $::env(CLASS_LEVEL)
set corner $::env(CLASS_CORNER)
set reports $::env(CLASS_REPORTS)
set margin $::env(CLASS_MARGIN)
set block $::env(CLASS_BLOCK)
file mkdir $reports
file delete $reports/done

# Any error ends the session with a FAIL line and exit code 1, so the driver never reads half a run.
if {[catch {

# Read the kit's libraries first, since the first sets the time unit (ps), and the models last.
# Their output pins' timing groups (message 1212) are harmless.
suppress_msg 1212
foreach lib $::env(CLASS_LIBS) { read_liberty $lib }
puts "path_classes: $level $corner: [llength $::env(CLASS_LIBS)] libraries read"

# link and annotate
foreach netlist $::env(CLASS_NETLISTS) { read_verilog $netlist }
link_design $::env(CLASS_TOP)
read_spef $::env(CLASS_SPEF)
foreach {instance spef} $::env(CLASS_BLOCK_SPEFS) {
    puts "path_classes: parasitics of $instance from $spef"
    read_spef -path $instance $spef
}
report_parasitic_annotation -report_unannotated > $reports/annotation.rpt
puts "path_classes: $level $corner: netlists linked and parasitics read"

# Read the constraints on the built tree, with the checks that sign-off enables.
set ::clock_tree_built 1
source $::env(CLASS_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts "path_classes: $level $corner: constraints read, period [get_property [get_clocks clk] period] ps"

# Note the tiles: liberty models in the top alone, hierarchical instances in flat timing.
set tiles [lmap cell [get_cells -quiet *] {
    if {[get_property $cell ref_name] ne $block} continue
    get_full_name $cell
}]
if {$level ne "tile" && ![llength $tiles]} { error "the netlist places no $block" }
set sram_cells {^fake(ram|regfile)}
set unit_names {(^|\.)u_(nms|merger)(\.|/|$)}

proc place_of {pin} {
    if {[$pin is_top_level_port]} { return port }
    set instance [$pin instance]
    if {[regexp $::sram_cells [get_property $instance ref_name]]} { return sram }
    set name [get_full_name $instance]
    foreach tile $::tiles {
        if {$name eq $tile} { return model }
        if {[string first "$tile/" $name] == 0} { return tile:$tile }
    }
    if {[regexp $::unit_names $name]} { return unit }
    return top
}

proc class_of {start end} {
    set from [place_of $start]
    set to [place_of $end]
    if {$::level eq "tile"} {
        if {$from eq "port" && $to eq "port"} { return ports }
        if {$from eq "port"} { return into_tiles }
        if {$to eq "port"} { return out_of_tiles }
        return tile_internal
    }
    if {"port" in [list $from $to]} { return ports }
    if {"sram" in [list $from $to]} { return sram }
    if {$to eq "model" || ([string match tile:* $to] && $from ne $to)} { return into_tiles }
    if {$from eq "model" || [string match tile:* $from]} {
        return [expr {$from eq $to ? "tile_internal" : "out_of_tiles"}]
    }
    if {"unit" in [list $from $to]} { return nms_merger }
    return top_internal
}

# Sort the worst path to every setup endpoint.
set out [open $reports/endpoints.tsv w]
puts $out "worst\t[worst_slack -max]\t[total_negative_slack -max]"
set paths [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set worst [dict create]
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [class_of $start $end]
    puts $out "end\t$class\t$slack\t[get_full_name $start]\t[get_full_name $end]"
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
        dict set worst $class [list $slack $path]
    }
}
close $out
puts "path_classes: $level $corner: [llength $paths] setup endpoints in [dict size $worst] classes"

# Write each class's worst path in full, as JSON for the driver and as text to read.
# Report them before any other search, which would free them.
set chosen [lmap {class entry} $worst { lindex $entry 1 }]
sta::set_report_path_digits 2
sta::set_report_path_format json
sta::redirect_file_begin $reports/class_worst.json
sta::report_path_ends $chosen
sta::redirect_file_end
sta::set_report_path_format full_clock_expanded
sta::redirect_file_begin $reports/class_worst.rpt
sta::report_path_ends $chosen
sta::redirect_file_end
set out [open $reports/class_worst.tsv w]
foreach {class entry} $worst { puts $out "$class\t[lindex $entry 0]" }
close $out
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 2 \
    > $reports/setup_worst.rpt

# Report the paths to the SRAMs' address and enable pins on their own.
set sram_pins {}
foreach cell [get_cells -quiet *] {
    if {![regexp $sram_cells [get_property $cell ref_name]]} continue
    foreach pin [get_pins -quiet [get_full_name $cell]/*] {
        if {[regexp {^(r|w)?addr_in|^(ce|we|wen|ren)_in$} [get_name $pin]]} { lappend sram_pins $pin }
    }
}
set out [open $reports/sram_control.tsv w]
if {[llength $sram_pins]} {
    set paths [sta::find_timing_paths -path_delay max -to $sram_pins -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set least {}
    foreach path $paths {
        set slack [get_property $path slack]
        puts $out "end\t$slack\t[get_full_name [get_property $path startpoint]]\t[get_full_name [get_property $path endpoint]]"
        if {$least eq "" || $slack < [get_property $least slack]} { set least $path }
    }
    sta::set_report_path_format json
    sta::redirect_file_begin $reports/sram_worst.json
    sta::report_path_ends [list $least]
    sta::redirect_file_end
    puts "path_classes: $level $corner: [llength $paths] SRAM address and enable endpoints"
}
close $out

set done [open $reports/done w]
puts $done ok
close $done

} message]} {
    puts "path_classes: FAIL: $level $corner: $message"
    exit 1
}
puts "path_classes: $level $corner: reports in $reports"
