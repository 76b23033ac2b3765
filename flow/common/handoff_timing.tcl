# Hand-off timing of one mode at one corner

set platform $::env(PLATFORM_DIR)
set block $::env(LAYOUT_BLOCK)
set corner $::env(LAYOUT_CORNERS)
set check $::env(LAYOUT_CHECK)
set side [dict get {setup max hold min} $check]

# LAYOUT_SEQ_DIR names another folder of the sequential libraries, the kit's by default; the
# hand-off sessions read copies there whose clock gates pass the clock in the shift mode.
set seq_dir [expr {[info exists ::env(LAYOUT_SEQ_DIR)] ? $::env(LAYOUT_SEQ_DIR) : "$platform/lib/NLDM"}]

# cells of the corner, then the macros and blocks
foreach flavour {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
if {[info exists ::env(LAYOUT_BLOCK_LIBS)]} {
    foreach lib $::env(LAYOUT_BLOCK_LIBS) { read_liberty $lib }
}

# hand-off views
read_verilog $::env(LAYOUT_NETLIST)
link_design $block
read_spef $::env(LAYOUT_SPEF)
read_sdc $::env(LAYOUT_SDC)

# Stop on a file that leaves the clocks undefined or ideal, since every slack would then be wrong.
if {![llength [all_clocks]]} {
    error "handoff: $::env(LAYOUT_SDC) defines no clock"
}
foreach clock [all_clocks] {
    if {![$clock is_virtual] && ![$clock is_propagated]} {
        error "handoff: clock [get_name $clock] is not propagated"
    }
}

# worst path of every group
set path {}
foreach candidate [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
        set path $candidate
    }
}
if {$path eq ""} {
    error "handoff: no $check path is constrained"
}
set slack [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
set end [get_full_name [get_property $path endpoint]]

set file [open $::env(LAYOUT_REPORT) w]
puts $file [format "%s %s %.2f ps %s to %s" $check $corner $slack $start $end]
close $file
puts [format "handoff: %s %s %s %.2f ps, %s to %s" $block $check $corner $slack $start $end]
report_checks -path_delay $side -format full_clock_expanded -digits 2
