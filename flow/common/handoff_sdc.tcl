# Hand-off constraints of one mode

if {[file exists flow/$::env(LAYOUT_BLOCK)/setup.tcl]} {
    source flow/$::env(LAYOUT_BLOCK)/setup.tcl
} else {
    source flow/common/setup.tcl
}
set mode $::env(LAYOUT_MODE)
set handoff_sdc $::env(LAYOUT_SDC)
read_db $build/final/$block.odb

# sign-off parasitics
# Read them before the constraints, so that the mean clock arrival that places the port budgets
# is measured on the sign-off's extraction.
foreach corner $corners {
    set only [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$only $::env(LAYOUT_HANDOFF)/${block}_$corner.spef
}

# mode constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/${block}_$mode.sdc

# slack of the constrained database
report_slacks $::env(LAYOUT_SLACKS)

# write and clean up
write_sdc -digits 4 $handoff_sdc.raw
set file [open $handoff_sdc.raw]
set text [read $file]
close $file

# Drop the writer's header comments, which list the session's libraries of every corner.
regsub {^(#[^\n]*\n)+} $text {} text

# Drop the library name from each driving cell. The writer names the slow corner's library,
# which a session at another corner does not have, so that the file fails to load there.
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text

# Keep one of each derate. The SRAMs' typical view is read at every corner under one library
# name, so that the writer repeats each of their derates once a corner.
set kept {}
set derates {}
foreach line [split [string trimright $text \n] \n] {
    if {[string match "set_timing_derate *" $line]} {
        if {[dict exists $derates $line]} continue
        dict set derates $line 1
    }
    lappend kept $line
}
set text [join $kept \n]\n

set file [open $handoff_sdc w]
puts $file "# $block $mode mode, hand-off constraints"
puts $file "# Port delays count from the clock arrival at the named register pin, which sits at the mean"
puts $file "# clock arrival of the registers at every corner."
puts -nonewline $file $text
close $file
file delete $handoff_sdc.raw
puts "handoff: wrote $handoff_sdc"
