# Hand-off timing of one mode at one corner

source flow/common/handoff_session.tcl
set check $::env(LAYOUT_CHECK)
set side [dict get {setup max hold min} $check]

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
