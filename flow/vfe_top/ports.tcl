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

# Registers that take a tile output on D, straight or through buffers and inverters.
proc tile_output_registers {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set nets [list [$iterm getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                set cell [$load getInst]
                set master [[$cell getMaster] getName]
                if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
                    lappend found $cell
                } elseif {[regexp {^(BUF|INV)x} $master]} {
                    lappend nets [[$cell findITerm Y] getNet]
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Hold the registers that take the outputs of both tiles of a column in a fence in the band
# under the column's south tile. Left to itself, the placer parks them in the channel between
# the tile rows, up to 200 um east of their tile, and every tile output then runs east along
# that channel beside the reference trunk. From the fence the outputs leave south on M7 over
# the south tile, and the logic behind them runs east in the band.
proc fence_tile_outputs {depth} {
    global macro_halo
    set block [ord::get_db_block]
    set columns {}
    foreach inst [stripe_instances vfe_tile] {
        set box [$inst getBBox]
        dict lappend columns [$box xMin] $inst
    }
    set fences 0
    dict for {left tiles} $columns {
        set registers {}
        foreach inst $tiles { lappend registers {*}[tile_output_registers $inst] }
        set south [tcl::mathfunc::min {*}[lmap inst $tiles {expr {[[$inst getBBox] yMin]}}]]
        set right [[[lindex $tiles 0] getBBox] xMax]
        set top [expr {$south - [dbu $macro_halo]}]
        set bottom [expr {$top - [dbu $depth]}]
        set name "tile_outputs_$fences"
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $left $bottom $right $top
        set group [odb::dbGroup_create $region $name]
        foreach inst $registers { $group addInst $inst }
        puts [format "ports: %d tile output registers of %s fenced from %.2f to %.2f um in x, %.2f to %.2f um in y" \
            [llength $registers] [join [lmap inst $tiles {$inst getName}] " and "] [um $left] [um $right] [um $bottom] [um $top]]
        incr fences
    }
}

# Give every net that feeds tiles in more than one column a buffer of its own for each column,
# in the band under the column's south tile and level with its pins. The buffers of successive
# nets step down the band, so that they do not pack into one strip of rows. The trunk then runs east
# and west in the band, and each branch rises on M7 over the south tile straight to the pins of
# both tiles, which face each other across the row channel at the same x. Without them the
# reference trunk ran in the row channel and crowded the mouths of the column channels.
proc buffer_tile_columns {master depth spread levels} {
    set block [ord::get_db_block]
    set tiles [stripe_instances vfe_tile]
    set nets {}
    foreach inst $tiles {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
        }
    }
    set count 0
    set index 0
    foreach net $nets {
        if {[$net getName] eq "clk"} continue
        set columns [dict create]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getName] ne "vfe_tile"} continue
            dict lappend columns [[$inst getBBox] xMin] $iterm
        }
        if {[dict size $columns] < 2} continue
        dict for {left iterms} $columns {
            lassign [[lindex $iterms 0] getAvgXY] - x
            set south [tcl::mathfunc::min {*}[lmap iterm $iterms {expr {[[[$iterm getInst] getBBox] yMin]}}]]
            set y [expr {$south - [dbu [expr {$depth + ($index % $levels) * $spread}]]}]
            set pins [lmap iterm $iterms {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
            set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] -location [list [um $x] [um $y]] \
                -buffer_name column_buffer -net_name column_net]
            set_dont_touch $buffer
            incr count
        }
        incr index
    }
    puts "ports: $count column buffers on the nets that feed tiles in several columns"
}
