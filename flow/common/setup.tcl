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
    # their hold repair here. The sign-off modes hold it by case analysis.
    unset_case_analysis [get_ports scan_en]
    # The shift enable settles long before a capture, and sign-off times it in the shift mode at
    # 10 ns. Leave its setup out here, so that repair builds its tree for slew alone.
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

# Repair hold with the kit's delay cells, which stay out of every other repair, leaving the
# given setup slack on any path it delays. One delay cell gives about twice the delay of a
# buffer of its area. The layout tool's own options for hold
# repair, if any, come from its hook.
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {margin setup_margin args} {
    unset_dont_use $::delay_cells
    repair_timing -hold -hold_margin $margin -setup_margin $setup_margin {*}[tool_options hold_repair] {*}$args
    set_dont_use $::delay_cells

    # Repair again with buffers, and down to no setup margin, what is left: ends that the delay
    # cells cannot drive, such as an output port, and port paths whose budget leaves less setup.
    repair_timing -hold -hold_margin $margin {*}[tool_options hold_repair] {*}$args
}
