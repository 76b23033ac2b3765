# Port register clock arrivals

# Run from the repository root: PORT_SKEW_RUN=<sign-off run of vfe_top> PORT_SKEW_CORNER=FF
# PORT_SKEW_OUT=<file> VFE_GRADE=1125 openroad -no_init -exit scripts/port_register_skew.tcl

proc fail {message} {
    puts stderr "port_register_skew: $message"
    exit 1
}

foreach name {PORT_SKEW_RUN PORT_SKEW_CORNER PORT_SKEW_OUT VFE_GRADE} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set run [file normalize $::env(PORT_SKEW_RUN)]
set corner $::env(PORT_SKEW_CORNER)
set root [pwd]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set tile_dir [expr {[info exists ::env(PORT_SKEW_TILE_DIR)] ? $::env(PORT_SKEW_TILE_DIR) : "$run/../../vfe_tile/final"}]
set odb_file $run/layout/final.odb
set spef_file $run/parasitics/$corner.spef
set sdc_file $root/constraints/vfe_top_func.sdc
set tile_lib $tile_dir/vfe_tile_$corner.lib
foreach file [list $odb_file $spef_file $sdc_file $tile_lib] {
    if {![file exists $file]} { fail "missing $file" }
}

# libraries of the corner
# Sign-off keeps its own copies of the sequential libraries, whose clock gates pass the clock
# in the shift mode. Read those where the run has them, to time exactly what sign-off timed.
suppress_message STA 1212
foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]]
        if {![llength $found]} { fail "no $group $flavour $corner library in $platform" }
        set lib [lindex $found end]
        set copy $run/liberty[file normalize $lib]
        read_liberty [expr {[file exists $copy] ? $copy : $lib}]
    }
}
foreach name {fakeram7_256x256 fakeram_256x64 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$name.lib
}
read_liberty $tile_lib

puts "port_register_skew: $corner, reading $odb_file"
read_db $odb_file
read_spef $spef_file

# constraints with the tree built
# The SDC takes its port budgets from the mean arrival that it measures, so the wires are read
# before it and read again after it.
set ::clock_tree_built 1
cd $root

# skip supply ports in set_load
# The SDC's set_load on all ports reaches the supply ports too, and a load there crashes the timer.
foreach command {port_ext_pin_cap port_ext_wire_cap} {
    rename ::sta::set_$command ::sta::real_$command
    proc ::sta::set_$command {port args} [format {if {[port_direction $port] ni {power ground}} { real_%s $port {*}$args }} $command]
}

source $sdc_file
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef_file
puts "port_register_skew: constraints read"

# register arrivals
# Each arrival is the latency of the rising edge, early, late and midway, as sign-off takes it.
set block [ord::get_db_block]
proc latency {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
        if {[lindex $key 2] ne "rise"} continue
        set best [expr {$best eq "" ? $time : [tcl::mathfunc::$side $best $time]}]
    }
    return $best
}

set mean {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set values [lmap corners [dict values $pins] { lindex $corners 1 }]
    dict set mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "port_register_skew: mean arrival of %s over %d registers %.2f ps" $clock [llength $values] [expr {[dict get $mean $clock] * 1e12}]]
}

# port registers
# A port register is a register that launches a path to an output port or captures one from
# an input port, in the functional mode.
proc is_register {inst} {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} { return 0 }
    set name [$cell name]
    foreach pattern {DFF* SDF* ASYNC*} { if {[string match $pattern $name]} { return 1 } }
    return 0
}

# Return the count of hold cells on a path and their delay in seconds, by the pins' earliest
# arrivals, which come in the command's time unit. The path lists its pins from the end back to the start.
proc hold_cells {path_end} {
    set times {}
    foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL" || ![string match hold* [get_full_name $inst]]} continue
        dict set times [get_full_name $inst] [get_property $pin direction] [get_property $pin arrival_min_rise]
    }
    set delay 0.0
    dict for {inst pins} $times {
        if {[dict exists $pins input] && [dict exists $pins output]} {
            set delay [expr {$delay + [sta::time_ui_sta [expr {[dict get $pins output] - [dict get $pins input]}]]}]
        }
    }
    return [list [dict size $times] $delay]
}

# Return the worst slack in ps and the hold cells of the worst path. The timer frees a path at
# its next search, so everything is read before returning.
proc worst_end {args} {
    set path_end [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq "" || [$path_end is_unconstrained]} { return {INF 0 0.0} }
    return [list [format %.2f [expr {[$path_end slack] * 1e12}]] {*}[hold_cells $path_end]]
}

set out [open $::env(PORT_SKEW_OUT) w]
puts $out [join {corner port direction register clock early_ps late_ps mid_ps offset_ps hold_ps hold_cells hold_cell_delay_ps setup_ps d_hold_ps} \t]
set count 0
set ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} { lappend ports [$bterm getName] }
}
set done 0
foreach name [lsort $ports] {
    if {$name in {clk reg_clk}} continue
    set port [get_ports -quiet [string map {[ \[ ] \]} $name]]
    if {$port eq ""} continue
    set direction [get_property $port direction]
    if {[incr done] % 50 == 1} { puts "port_register_skew: port $done, $name"; flush stdout }
    if {$direction eq "output"} {
        set pins [get_fanin -to $port -startpoints_only -flat]
    } elseif {$direction eq "input"} {
        set pins [get_fanout -from $port -endpoints_only -flat]
    } else continue
    foreach pin $pins {
        if {[$pin is_top_level_port]} continue
        set inst [$pin instance]
        if {![is_register $inst]} continue
        set register [get_full_name $inst]
        set clock_pin [get_pins -quiet "[string map {[ \[ ] \]} $register]/CLK"]
        if {$clock_pin eq ""} continue
        set clocks [get_property $clock_pin clocks]
        if {![llength $clocks]} continue
        set clock [get_name [lindex $clocks 0]]
        if {![dict exists $mean $clock]} continue

        if {$direction eq "output"} {
            lassign [worst_end -from $clock_pin -to $port -path_delay min] hold cells cell_delay
            set setup [lindex [worst_end -from $clock_pin -to $port -path_delay max] 0]
        } else {
            lassign [worst_end -from $port -to $pin -path_delay min] hold cells cell_delay
            set setup [lindex [worst_end -from $port -to $pin -path_delay max] 0]
        }
        if {$hold eq "INF"} continue

        # The register's own input paths limit how far its clock can move later.
        set data_pins [get_pins -quiet -of_objects $inst -filter "direction == input && name != CLK"]
        set d_hold [expr {[llength $data_pins] ? [lindex [worst_end -to $data_pins -path_delay min] 0] : "INF"}]

        set early [latency $clock_pin min]
        set late [latency $clock_pin max]
        set mid [expr {($early + $late) / 2}]
        puts $out [join [list $corner $name $direction $register $clock \
            [format %.2f [expr {$early * 1e12}]] [format %.2f [expr {$late * 1e12}]] \
            [format %.2f [expr {$mid * 1e12}]] [format %+.2f [expr {($mid - [dict get $mean $clock]) * 1e12}]] \
            $hold $cells [format %.2f [expr {$cell_delay * 1e12}]] \
            $setup $d_hold] \t]
        incr count
    }
}
close $out
puts "port_register_skew: wrote $count port and register pairs to $::env(PORT_SKEW_OUT)"
