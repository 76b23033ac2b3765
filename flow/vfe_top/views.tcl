# vfe_top views for chip integration

source flow/vfe_top/setup.tcl
set final $build/final
set view $::env(LAYOUT_VIEW)
read_db $final/$block.odb

# abstract
# Every layer up to M7 is closed over the whole die but for the pins. The supply pins are the
# bump pads on M9.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $final/$block.lef
}

# Liberty of one corner
# The session loads this corner alone, so that every arc is the corner's own. The constraints
# are read without their driving cells, which the model would count into every arc at the
# clock pin, and with the test pins free, so that the scan arcs stay for the chip's shift mode.
if {$view eq "liberty"} {
    set corner [lindex $corners 0]
    set source [open constraints/${block}_func.sdc]
    set text [read $source]
    close $source
    regsub -all -line {^set_driving_cell .*$} $text {} text
    set sdc $final/${block}_views_$corner.sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file

    set ::clock_tree_built 1
    read_sdc $sdc
    unset_case_analysis [get_ports {test_mode scan_en}]
    read_spef $final/$block.spef
    write_timing_model -library_name ${block}_$corner -cell_name $block $final/${block}_$corner.lib
}
