# Hand-off constraints of one mode at one corner
#
# The session loads one corner (LAYOUT_CORNERS) with that corner's sign-off parasitics. The port
# budgets count from the register nearest the mean clock arrival, and that register differs
# between corners; sign-off measures it in a session of each corner, so each corner's hand-off
# file is written the same way. With all three corners in one session, one register served every
# corner and the 1,200 MHz top's setup at SS read 1.17 ps below sign-off's.

if {[file exists flow/$::env(LAYOUT_BLOCK)/setup.tcl]} {
    source flow/$::env(LAYOUT_BLOCK)/setup.tcl
} else {
    source flow/common/setup.tcl
}
set mode $::env(LAYOUT_MODE)
set handoff_sdc $::env(LAYOUT_SDC)
read_db $build/final/$block.odb

if {[llength $corners] != 1} {
    error "handoff: one corner a session, not $corners"
}
set corner [lindex $corners 0]

# sign-off parasitics
# Read them before the constraints, so that the mean clock arrival that places the port budgets
# is measured on the sign-off's extraction.
read_spef $::env(LAYOUT_HANDOFF)/${block}_$corner.spef

# mode constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/${block}_$mode.sdc

# slack of the constrained database, as 'CORNER setup|hold SLACK' lines
set file [open $::env(LAYOUT_SLACKS) w]
foreach side {max min} {
    with_output_to_variable text { report_checks -path_delay $side -format slack_only }
    set found [regexp -all -inline -line {\-?[0-9]+\.[0-9]+(?=\s*$)} $text]
    if {![llength $found]} {
        error "handoff: no $side slack in the report of the constrained database"
    }
    puts $file "$corner [expr {$side eq "max" ? "setup" : "hold"}] [tcl::mathfunc::min {*}$found]"
}
close $file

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
puts $file "# $block $mode mode at $corner, hand-off constraints"
puts $file "# Port delays count from the clock arrival at the named register pin, which sits nearest the"
puts $file "# mean clock arrival of the registers at $corner. Time each corner with its own file."
puts -nonewline $file $text
close $file
file delete $handoff_sdc.raw
puts "handoff: wrote $handoff_sdc"
