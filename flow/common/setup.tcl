# Layout session setup

set platform $::env(PLATFORM_DIR)
set block $::env(LAYOUT_BLOCK)
set build $::env(LAYOUT_BUILD)
file mkdir $build/reports

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
if {[info exists ::env(LAYOUT_BLOCK_LEFS)]} {
    foreach lef $::env(LAYOUT_BLOCK_LEFS) { read_lef $lef }
}

# LAYOUT_SEQ_DIR names another folder of the sequential libraries, the kit's by default; the
# hand-off sessions read copies there whose clock gates pass the clock in the shift mode.
set seq_dir [expr {[info exists ::env(LAYOUT_SEQ_DIR)] ? $::env(LAYOUT_SEQ_DIR) : "$platform/lib/NLDM"}]

# corners
# LAYOUT_CORNERS names the library corners of the session, the slow one alone by default. With
# several, each is a timing corner of its own, so that repair meets setup and hold at all of them.
set corners [expr {[info exists ::env(LAYOUT_CORNERS)] ? $::env(LAYOUT_CORNERS) : "SS"}]
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    set only [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavour {LVT SLVT} {
        read_liberty {*}$only $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
        read_liberty {*}$only $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$only $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$only $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
        read_liberty {*}$only $seq_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
}

# macros and hardened blocks
if {[info exists ::env(LAYOUT_BLOCK_LIBS)]} {
    foreach lib $::env(LAYOUT_BLOCK_LIBS) { read_liberty $lib }
}

# Read a stage's database, or the netlist for the first one.
proc open_stage {name} {
    if {$name eq "netlist"} {
        read_verilog $::env(LAYOUT_NETLIST)
        link_design $::block
    } else {
        read_db $::build/$name.odb
    }
}

# Read the functional constraints and the wire values.
proc read_constraints {} {
    read_sdc constraints/$::block\_func.sdc
    # Free the shift enable again: the flow times the scan paths in this mode, so that they get
    # their hold repair here. Sign-off's functional mode holds it at 0 by case analysis.
    unset_case_analysis [get_ports scan_en]
    # The shift mode times scan_en at 10 ns with each level's input budget. Leave its setup out
    # here, so that repair builds its tree for slew alone.
    set_false_path -setup -from [get_ports scan_en]
    source $::platform/setRC.tcl
    if {[info exists ::env(LAYOUT_HOOKS)]} {
        foreach hook $::env(LAYOUT_HOOKS) { source $hook }
    }
}

# Save a stage as a database, DEF and netlist, with the named cells left out of the netlist.
proc save_stage {name {physical {}}} {
    write_db $::build/$name.odb
    write_def $::build/$name.def
    write_verilog -remove_cells $physical $::build/$name.v
}

# Write the worst setup and hold slack at each corner and the total negative slack.
proc report_slacks {report} {
    set file [open $report w]
    foreach corner $::corners {
        foreach side {max min} {
            with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only }
            set slack [tcl::mathfunc::min {*}[regexp -all -inline -line {\-?[0-9]+\.[0-9]+(?=\s*$)} $text]]
            puts $file "$corner [expr {$side eq "max" ? "setup" : "hold"}] $slack"
        }
    }
    with_output_to_variable text { report_tns }
    puts $file [string trim $text]
    close $file
}

# Dont use
# Flip-flops without a scan twin, the smallest drives and the delay cells stay out of repair.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*}

# Options of the layout tool's own for a step, from its hook.
proc tool_options {step} {
    if {[info exists ::${step}_options]} { return [set ::${step}_options] }
    return {}
}

# Repair hold with the kit's delay cells, which stay out of every other repair. One delay cell
# gives about twice the delay of a buffer of its area. Repair delays a net only where every path
# through it keeps the setup margin, so that no delay lands ahead of a fan-out that also feeds a
# setup-critical end. The ends that still miss get delay cells at their own pin, on the one path
# that misses. The layout tool's own options for hold repair, if any, come from its hook.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin setup_margin args} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}[tool_options hold_repair] {*}$args
    repair_hold_at_ends $margin
    set_dont_use $::delay_cells
}

# The pin before which an end's own delay goes: the end itself, or for an output port the input
# of the buffer that drives the port alone.
proc hold_load_pin {end} {
    if {![$end is_top_level_port]} { return $end }
    set net [get_nets -quiet -of_objects $end]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} { return "" }
    set input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]
    if {[llength $input] != 1} { return "" }
    return $input
}

# Give each end that misses hold a delay cell in front of its own pin, round by round: the
# smallest cell that covers the miss at FF, or the largest that the end's setup slack can pay
# for at SS. A small buffer serves the near misses of ends with little setup. An end whose setup
# pays for none is left and named, since delay there would turn the hold miss into a setup miss.
# Delay of each cell at SS and at FF with a light load, ps.
set delay_cell_figures {
    BUFx2_ASAP7_75t_L   {20 8}
    HB1xp67_ASAP7_75t_L {40 16}
    HB2xp67_ASAP7_75t_L {50 20}
    HB3xp67_ASAP7_75t_L {62 25}
    HB4xp67_ASAP7_75t_L {85 34}
}
proc repair_hold_at_ends {margin} {
    set added 0
    set left {}
    for {set round 1} {$round <= 6} {incr round} {
        set ends {}
        foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            lappend ends [list [get_property $path endpoint] [get_property $path slack]]
        }
        if {![llength $ends]} break
        set inserted 0
        set left {}
        foreach end $ends {
            lassign $end pin slack
            set need [expr {$margin - $slack}]
            set load [hold_load_pin $pin]
            set setup [expr {$load eq "" ? -1e9 : [get_property $load slack_max]}]
            set cell ""
            dict for {candidate figures} $::delay_cell_figures {
                lassign $figures slow fast
                if {$setup < $slow + 5} break
                set cell $candidate
                if {$fast >= $need} break
            }
            if {$cell eq ""} {
                lappend left [format "%s hold %.1f ps, setup %.1f ps" [get_full_name $pin] $slack $setup]
                continue
            }
            lassign [[sta::sta_to_db_pin $load] getAvgXY] - x y
            set place [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            insert_buffer -buffer_cell $cell -load_pins $load -location $place \
                -buffer_name hold_end -net_name hold_end_net
            incr inserted
        }
        incr added $inserted
        puts "hold at ends: round $round, [llength $ends] ends under $margin ps, $inserted delay cells added"
        if {!$inserted} break
        # Estimate the new nets as the stage does: placed, on global routes, or none once extracted.
        if {[info exists ::hold_parasitics]} { {*}$::hold_parasitics }
    }
    puts "hold at ends: $added delay cells in all, [llength $left] ends left"
    foreach line $left { puts "hold at ends: left $line" }
}
