# Scan insertion

# Net on a port, made if the port has none.
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "scan: no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Replace every flip-flop by its scan twin under the same name and nets, with SE on scan_en.
# DFFHQNxN and SDFHxN share D, CLK and QN, so the function is unchanged while SE is low.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [port_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> size flavour]} continue
        set twin [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
        if {$twin eq "NULL"} { error "scan: no twin for [[$inst getMaster] getName]" }
        set name [$inst getName]
        set group [$inst getGroup]
        set nets {}
        foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $twin $name]
        if {$group ne "NULL"} { $group addInst $inst }
        dict for {pin net} $nets {
            if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $enable
        incr swapped
    }
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} { error "scan: [$inst getName] has no scan twin" }
    }

    # New instances need their supply pins joined again.
    global_connect
    puts "scan: $swapped flip-flops swapped to their scan twins"
}

# Stitch the scan flip-flops into chains by place. Each chain takes an equal share of the
# flops from west to east and runs north through the west half of its share and back south
# through the east half, so that it starts and ends near the pins on the south edge. A flop
# whose name matches one of avoid_last never ends a chain.
proc stitch_scan_chains {in_ports out_ports report {avoid_last {}}} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {4 * 0.27 * $dbu}]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lsort -integer -index 1 $flops]
    set chains [llength $in_ports]
    set total [llength $flops]

    set file [open $report w]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set share [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        set half [expr {[llength $share] / 2}]

        # Order north through the west half, then south through the east half.
        set order {}
        foreach part [list [lrange $share 0 [expr {$half - 1}]] [lrange $share $half end]] direction {1 -1} {
            set keyed {}
            foreach flop $part {
                set row [expr {int([lindex $flop 2] / $band)}]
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

        # Every SDFH stores the complement of SI, so a chain of odd length gets an inverter
        # at its end and passes scan_in through unchanged.
        set out_port [lindex $out_ports $chain]
        set bterm [$block findBTerm $out_port]
        set old [$bterm getNet]
        if {$old ne "NULL"} {
            $bterm disconnect
            if {[llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
                foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                odb::dbNet_destroy $old
            }
        }
        set inverted [expr {[llength $order] % 2}]
        if {$inverted} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "scan_out_inverter_$chain"]
            set box [[lindex $order end] getBBox]
            $inverter setLocation [$box xMin] [$box yMin]
            $inverter setPlacementStatus PLACED
            [$inverter findITerm A] connect $previous
            set previous [odb::dbNet_create $block "scan_out_chain_$chain"]
            [$inverter findITerm Y] connect $previous
        }
        $bterm connect $previous

        puts "scan: chain $chain from [lindex $in_ports $chain] to $out_port, [llength $order] flops, [expr {$inverted ? "inverter at its end" : "even length"}]"
        puts $file "chain $chain [lindex $in_ports $chain] $out_port flops [llength $order] end_inverter $inverted"
        foreach inst $order { puts $file "  [$inst getName]" }
    }
    close $file
    global_connect
}

# Read each chain's scan output and its flip-flops in order from a stitch report.
proc read_scan_chains {report} {
    set chains {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
        if {[string match "chain *" $line]} {
            lappend chains [list [lsearch -inline -glob $line scan_out*] {} $line]
        } elseif {[string trim $line] ne ""} {
            set chain [lindex $chains end]
            lset chains end 1 [concat [lindex $chain 1] [list [string trim $line]]]
        }
    }
    close $file
    return $chains
}

# Remove buffers that drive nothing, from the given nets back to the first cell that is no buffer.
proc remove_idle_buffers {nets} {
    set removed 0
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        if {$input ne "NULL"} { lappend nets $input }
    }
    return $removed
}

# Order each chain again once the tree is built, so that neighbours share a leaf net of the
# clock where they can. A chain keeps its flip-flops, its length and its first and last flop, so
# only the links inside it change and the paths from its scan input and to its scan output stay
# as they are.
proc restitch_scan_chains_by_leaf {report new_report} {
    set block [ord::get_db_block]
    set chains [read_scan_chains $report]
    set old_links {}
    set lines {}
    set crossings_before 0
    set crossings_after 0
    foreach chain $chains {
        lassign $chain out_port names header
        set insts [lmap name $names { set inst [$block findInst $name]; if {$inst eq "NULL"} { error "scan: no flop $name" }; set inst }]
        set first [lindex $insts 0]
        set last [lindex $insts end]

        # Group the inner flops by leaf net, each leaf at the mean of its flops' places in the chain.
        set leaves {}
        set previous_leaf ""
        set index 0
        foreach inst $insts {
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_before }
            set previous_leaf $leaf
            if {$inst ne $first && $inst ne $last} {
                set box [$inst getBBox]
                dict lappend leaves $leaf [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $index]
            }
            incr index
        }
        set ranked {}
        dict for {leaf flops} $leaves {
            lappend ranked [list [expr {[tcl::mathop::+ {*}[lmap flop $flops { lindex $flop 3 }]] / double([llength $flops])}] $leaf]
        }

        # Take the leaves in the chain's own order from pin to pin, and each leaf's flops
        # nearest first, starting from the first flop.
        set box [$first getBBox]
        set x [$box xMin]
        set y [$box yMin]
        set order [list $first]
        foreach entry [lsort -real -index 0 $ranked] {
            set flops [dict get $leaves [lindex $entry 1]]
            while {[llength $flops]} {
                set nearest 0
                set nearest_distance inf
                set index 0
                foreach flop $flops {
                    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                    if {$distance < $nearest_distance} { set nearest $index; set nearest_distance $distance }
                    incr index
                }
                set flop [lindex $flops $nearest]
                set flops [lreplace $flops $nearest $nearest]
                lappend order [lindex $flop 0]
                set x [lindex $flop 1]
                set y [lindex $flop 2]
            }
        }
        if {$last ne $first} { lappend order $last }

        # Link the new order: each QN to the next SI. The first flop keeps its SI and the last
        # its QN net, which leads to the scan output.
        foreach inst [lrange $insts 1 end] {
            set iterm [$inst findITerm SI]
            lappend old_links [$iterm getNet]
            $iterm disconnect
        }
        set previous_leaf ""
        for {set index 0} {$index < [llength $order]} {incr index} {
            set inst [lindex $order $index]
            set leaf [[$inst findITerm CLK] getNet]
            if {$previous_leaf ne "" && $leaf ne $previous_leaf} { incr crossings_after }
            set previous_leaf $leaf
            if {$index} { [$inst findITerm SI] connect [[[lindex $order $index-1] findITerm QN] getNet] }
        }
        lappend lines [list $header $order]
    }

    # Drop the buffers that served the old links only.
    set removed [remove_idle_buffers [lsort -unique $old_links]]

    # Write the chains in their new order.
    set file [open $new_report w]
    foreach line $lines {
        lassign $line header order
        puts $file $header
        foreach inst $order { puts $file "  [$inst getName]" }
    }
    close $file
    puts "scan: [llength $chains] chains ordered by clock leaf, links between leaves $crossings_before before and $crossings_after after, $removed idle buffers removed"
}
