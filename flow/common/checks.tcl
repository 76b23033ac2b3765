# Flow checks

# Fail the run on an unconstrained endpoint, an illegal macro or an unconnected supply pin, and
# write what was found to the report.
proc check_flow {report} {
    set block [ord::get_db_block]
    set faults {}

    # unconstrained endpoints
    with_output_to_variable text { check_setup -unconstrained_endpoints -verbose }
    set unconstrained [regexp -all -line {^\s+\S} $text]
    if {$unconstrained} { lappend faults "$unconstrained unconstrained endpoints" }

    # macros
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "macro [$inst getName] is not fixed" }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro [$inst getName] leaves the core"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "macro [$inst getName] is turned ([$inst getOrient])" }
    }

    # supplies
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} { incr open }
        }
    }
    if {$open} { lappend faults "$open supply pins without their supply net" }

    set file [open $report w]
    puts $file $text
    foreach fault $faults { puts $file "FAULT $fault" }
    close $file
    foreach fault $faults { puts "check: $fault" }
    if {[llength $faults]} { error "check: [llength $faults] faults, see $report" }
    puts "check: no unconstrained endpoint, macros legal, every supply pin connected"
}
