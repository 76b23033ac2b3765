# Hand-off constraints of one mode at one corner
#
# The session loads one corner (LAYOUT_CORNERS) with that corner's sign-off parasitics. The port
# budgets count from the register nearest the mean clock arrival, and that register differs
# between corners; sign-off measures it in a session of each corner, so each corner's hand-off
# file is written the same way. With all three corners in one session, one register served every
# corner and the 1,200 MHz top's setup at SS read 1.17 ps below sign-off's. OpenROAD writes
# the file, the program in which sign-off times, with the abstracts loaded: the layout tool's
# session took another register at SS than sign-off in the 1,125 MHz tile (0.9 ps of setup
# apart), and plain OpenSTA another at the 1,200 MHz top (0.48 ps), since many registers sit
# within a picosecond of the mean.

source flow/common/handoff_session.tcl
set mode $::env(LAYOUT_MODE)
set handoff_sdc $::env(LAYOUT_SDC)

# mode constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/${block}_$mode.sdc

# worst slack of the constrained netlist, as 'CORNER setup|hold SLACK' lines in ps
set file [open $::env(LAYOUT_SLACKS) w]
foreach side {max min} {
    set slack [worst_slack -$side]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "handoff: no $side slack in the constrained netlist ($slack)"
    }
    puts $file [format "%s %s %.2f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
}
close $file

# write and clean up
write_sdc -digits 4 $handoff_sdc.raw
set file [open $handoff_sdc.raw]
set text [read $file]
close $file

# Drop the writer's header comments.
regsub {^(#[^\n]*\n)+} $text {} text

# Drop the library name from each driving cell. The writer names this corner's library, which
# a session at another corner or with other library names does not have.
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text

# Keep one of each derate, should the writer repeat one.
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
