# vfe_top scan chains

# Stitch the top's own scan flip-flops of one clock into chains by place. Each chain takes an
# equal share of the flops from west to east and runs north through the west half of its share
# and back south through the east half, so that it starts and ends near its pins on the south
# edge. A flop whose name matches one of avoid_last never ends a chain.
proc stitch_clock_chains {clock in_ports out_ports report {avoid_last {}}} {
    set block [ord::get_db_block]
    set band [dbu [expr {4 * 0.27}]]

    set flops {}
    foreach cell [get_cells [all_registers -clock $clock -cells]] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set chains [llength $in_ports]
    set total [llength $flops]

    set file [open $report a]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set share [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $share] / 2}]

        # Order north through the west half, then south through the east half.
        set order {}
        foreach part [list [lrange $share 0 [expr {$half - 1}]] [lrange $share $half end]] direction {1 -1} {
            set keyed {}
            foreach flop $part {
                set row [expr {[lindex $flop 2] / $band}]
                set x [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
                lappend keyed [list [expr {$direction * $row}] $x [lindex $flop 0]]
            }
            foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend order [lindex $entry 2] }
        }

        # Keep synchronizer first stages off the chain's end.
        set last [expr {[llength $order] - 1}]
        while {$last > 0 && [lsearch -exact [lmap pattern $avoid_last {string match $pattern [[lindex $order $last] getName]}] 1] >= 0} {
            incr last -1
        }
        if {$last < [llength $order] - 1} {
            set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
        }

        # Chain: scan_in to SI, QN to the next SI.
        set previous [port_net [lindex $in_ports $chain]]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Take the scan output off its tie-off buffer.
        set out_port [lindex $out_ports $chain]
        set bterm [$block findBTerm $out_port]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            remove_dead_driver $old
        }

        # Every SDFH stores the complement of SI, so a chain of odd length gets an inverter at
        # its end and passes scan_in through unchanged.
        set inverted [expr {[llength $order] % 2}]
        if {$inverted} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "scan_out_inverter_[string map {[ _ ] {}} $out_port]"]
            set box [[lindex $order end] getBBox]
            $inverter setLocation [$box xMin] [$box yMin]
            $inverter setPlacementStatus PLACED
            [$inverter findITerm A] connect $previous
            set previous [odb::dbNet_create $block "scan_out_chain_[string map {[ _ ] {}} $out_port]"]
            [$inverter findITerm Y] connect $previous
        }
        $bterm connect $previous

        puts "scan: $clock chain from [lindex $in_ports $chain] to $out_port, [llength $order] flops, [expr {$inverted ? "inverter at its end" : "even length"}]"
        puts $file "chain [lindex $in_ports $chain] $out_port clock $clock flops [llength $order] end_inverter $inverted"
        foreach inst $order { puts $file "  [$inst getName]" }
    }
    close $file
    return $total
}

# Remove a net left without loads, and the buffers and tie cells that only drove it.
proc remove_dead_driver {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set input [$inst findITerm A]
            if {$input ne "NULL"} { set next [$input getNet] }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}
