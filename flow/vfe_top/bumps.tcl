# vfe_top bump pads

# bump array
# The chip's bumps are taken on a 50 um pitch centred on the die. Bump (i, j) is VDD where
# i + j is even. Bumps whose pad would touch the keep-out are left out.
set bump_columns [expr {int(floor(($die_width - $pad_size) / $bump_pitch)) + 1}]
set bump_rows [expr {int(floor(($die_height - $pad_size) / $bump_pitch)) + 1}]
set bump_x0 [snap [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}] 0.001]
set bump_y0 [snap [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}] 0.001]
set bumps {}
for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
        set x [expr {$bump_x0 + $column * $bump_pitch}]
        set y [expr {$bump_y0 + $row * $bump_pitch}]
        if {$x + $pad_size / 2 > $keepout_left && $y + $pad_size / 2 > $keepout_bottom} continue
        lappend bumps [list $column $row $x $y [expr {($column + $row) % 2 ? "VSS" : "VDD"}]]
    }
}
puts [format "bumps: %d x %d sites from (%.3f, %.3f) um, %d bumps outside the keep-out" \
    $bump_columns $bump_rows $bump_x0 $bump_y0 [llength $bumps]]

# M9 straps
# A pair of straps runs in each gap between pad columns, VDD to the west and VSS to the east,
# so that every VDD pad reaches its strap to the east and every VSS pad its strap to the west
# without crossing the other net. Outside the first and last pad columns only the net that
# needs it gets a narrower strap.
set pair_left [expr {$bump_x0 + $bump_pitch / 2 - $m9_spacing / 2 - $m9_width}]
set west_room [expr {$bump_x0 - $pad_size / 2 - $core_left}]
set east_room [expr {$core_right - ($bump_x0 + ($bump_columns - 1) * $bump_pitch + $pad_size / 2)}]
if {$west_room < $edge_strap_width + 2 * $m9_spacing || $east_room < $edge_strap_width + 2 * $m9_spacing} {
    error "bumps: no room for the edge straps ($west_room and $east_room um)"
}
set west_strap [expr {$core_left + $west_room / 2}]
set east_strap [expr {$core_right - $east_room / 2}]

# Span in x of the strap that a pad's stub reaches.
proc stub_target {column net} {
    global bump_columns bump_pitch pair_left m9_width m9_spacing west_strap east_strap edge_strap_width
    if {$net eq "VDD"} {
        if {$column == $bump_columns - 1} {
            return [list [expr {$east_strap - $edge_strap_width / 2}] [expr {$east_strap + $edge_strap_width / 2}]]
        }
        set left [expr {$pair_left + $column * $bump_pitch}]
    } else {
        if {$column == 0} {
            return [list [expr {$west_strap - $edge_strap_width / 2}] [expr {$west_strap + $edge_strap_width / 2}]]
        }
        set left [expr {$pair_left + ($column - 1) * $bump_pitch + $m9_width + $m9_spacing}]
    }
    return [list $left [expr {$left + $m9_width}]]
}

# pads and supply pins
# Each pad is a pin of its net and a wire of the grid, drawn before the grid so that the M8
# straps under it get their vias.
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
    set db_net [$db_block findNet $net]
    set bterm [$db_block findBTerm $net]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $db_net $net]
    }
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
    set swire [odb::dbSWire_create $db_net ROUTED]
    foreach bump [lsearch -all -inline -index 4 $bumps $net] {
        lassign $bump column row x y
        set pad [lmap value [list [expr {$x - $pad_size / 2}] [expr {$y - $pad_size / 2}] [expr {$x + $pad_size / 2}] [expr {$y + $pad_size / 2}]] {dbu $value}]
        odb::dbSBox_create $swire $m9 {*}$pad STRIPE
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $m9 {*}$pad
        $bpin setPlacementStatus FIRM
    }
    puts "bumps: $net [llength [lsearch -all -index 4 $bumps $net]] pads"
}

# Draw the stubs from the pads into the middle of their straps, after the grid, which would
# otherwise cut its straps around them.
proc draw_stubs {file} {
    global bumps db_block m9 pad_size stub_width
    set report [open $file w]
    foreach net {VDD VSS} {
        set swire [odb::dbSWire_create [$db_block findNet $net] ROUTED]
        foreach bump [lsearch -all -inline -index 4 $bumps $net] {
            lassign $bump column row x y
            lassign [stub_target $column $net] strap_left strap_right
            set strap_middle [expr {($strap_left + $strap_right) / 2}]
            if {$net eq "VDD"} {
                set stub [list [expr {$x + $pad_size / 2}] [expr {$y - $stub_width / 2}] $strap_middle [expr {$y + $stub_width / 2}]]
            } else {
                set stub [list $strap_middle [expr {$y - $stub_width / 2}] [expr {$x - $pad_size / 2}] [expr {$y + $stub_width / 2}]]
            }
            odb::dbSBox_create $swire $m9 {*}[lmap value $stub {dbu $value}] STRIPE
            puts $report [format "bump %d %d %s %.3f %.3f pad %.1f stub %.3f %.3f" $column $row $net $x $y $pad_size [lindex $stub 0] [lindex $stub 2]]
        }
    }
    close $report
}

# Write the sign-off feed points: the middle and both sides of each V8 array under a pad.
proc write_sources {file} {
    global bumps pad_size db_block
    set out [open $file w]
    puts $out "# generated by flow/vfe_top/bumps.tcl: feed points under the bump pads"
    puts $out "\[power\]"
    foreach net {VDD VSS} {
        set points {}
        set vias {}
        foreach swire [[$db_block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                if {![string match via8_9* [[$box getBlockVia] getName]]} continue
                lappend vias [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
        }
        foreach bump [lsearch -all -inline -index 4 $bumps $net] {
            lassign $bump column row x y
            foreach via $vias {
                lassign $via via_x via_y
                if {abs($via_x - $x) > 0.01 || abs($via_y - $y) > $pad_size / 2} continue
                foreach shift {-5.0 0.0 5.0} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $shift}] $via_y]
                }
            }
        }
        puts $out "sources.$net = \[\n    [join $points ",\n    "]\n\]"
        puts "bumps: $net [llength $points] feed points"
    }
    close $out
}
