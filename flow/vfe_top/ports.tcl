# vfe_top port registers

# Registers that take an input port on D, or drive an output port, straight or through
# buffers and inverters.
proc port_registers {bterm} {
    set found {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set input [expr {[$bterm getIoType] eq "INPUT"}]
            if {$input != [$iterm isInputSignal]} continue
            if {[string match SDFH* $master]} {
                if {!$input || $pin eq "D"} { lappend found $inst }
            } elseif {[regexp {^(BUF|INV)x} $master]} {
                lappend nets [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
            }
        }
    }
    return $found
}

# Hold the port registers of each edge in fences beside their pins: a strip along the edge
# over the span of the pins, deep enough for the registers at half density. Other cells may
# share the strip.
proc fence_port_registers {} {
    global core_margin
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set register_area [expr {[[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getWidth] * [[[ord::get_db] findMaster SDFHx1_ASAP7_75t_L] getHeight]}]
    set margin [dbu 2.0]
    set spans {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        if {[string match scan_* [$bterm getName]]} continue
        set registers [port_registers $bterm]
        if {![llength $registers]} continue
        set box [$bterm getBBox]
        set edge [expr {[$box xMin] <= [$core xMin] ? "west" : "south"}]
        set along [expr {$edge eq "west" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        lappend spans [list $edge [expr {$along - $margin}] [expr {$along + $margin}] $registers]
    }

    # Merge the spans of each edge that overlap, and make a fence of each.
    set fences 0
    foreach edge {west south} {
        set merged {}
        foreach span [lsort -integer -index 1 [lsearch -all -inline -index 0 $spans $edge]] {
            lassign $span - from to registers
            if {[llength $merged] && $from <= [lindex $merged end 1]} {
                lassign [lindex $merged end] last_from last_to last_registers
                lset merged end [list $last_from [expr {max($to, $last_to)}] [concat $last_registers $registers]]
            } else {
                lappend merged [list $from $to $registers]
            }
        }
        foreach fence $merged {
            lassign $fence from to registers
            set registers [lsort -unique $registers]
            set depth [expr {max([dbu 2.16], 2 * [llength $registers] * $register_area / ($to - $from))}]
            set depth [expr {int(ceil($depth / double([dbu 0.27]))) * [dbu 0.27]}]
            set name "ports_${edge}_$fences"
            set region [odb::dbRegion_create $block $name]
            $region setRegionType INCLUSIVE
            if {$edge eq "west"} {
                odb::dbBox_create $region [$core xMin] $from [expr {[$core xMin] + $depth}] $to
            } else {
                odb::dbBox_create $region $from [$core yMin] $to [expr {[$core yMin] + $depth}]
            }
            set group [odb::dbGroup_create $region $name]
            foreach inst $registers { $group addInst $inst }
            puts [format "ports: %d registers fenced on the %s edge from %.2f to %.2f um, %.2f um deep" \
                [llength $registers] $edge [um $from] [um $to] [um $depth]]
            incr fences
        }
    }
}
