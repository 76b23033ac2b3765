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
# A pair of finger groups runs in each gap between pad columns, VDD to the west and VSS to the
# east, so that every VDD pad reaches its group to the east and every VSS pad its group to the
# west without crossing the other net. Outside the first and last pad columns only the net that
# needs it gets a group, of as many fingers as fit.
set finger_pitch [expr {$m9_width + $m9_finger_spacing}]
set group_width [expr {$m9_fingers * $finger_pitch - $m9_finger_spacing}]
set pair_left [expr {$bump_x0 + $bump_pitch / 2 - $m9_spacing / 2 - $group_width}]
set west_room [expr {$bump_x0 - $pad_size / 2 - $core_left}]
set east_room [expr {$core_right - ($bump_x0 + ($bump_columns - 1) * $bump_pitch + $pad_size / 2)}]
set edge_fingers [expr {int(floor((min($west_room, $east_room) - 2 * $m9_spacing + $m9_finger_spacing) / $finger_pitch))}]
if {$edge_fingers < 1 || $pair_left - ($bump_x0 + $pad_size / 2) < $m9_spacing} {
    error "bumps: no room for the M9 groups ($west_room and $east_room um at the edges)"
}
set edge_width [expr {$edge_fingers * $finger_pitch - $m9_finger_spacing}]
set west_group [expr {$core_left + ($west_room - $edge_width) / 2}]
set east_group [expr {$core_right - ($east_room + $edge_width) / 2}]
puts [format "bumps: M9 groups of %d fingers, %d at the edges, %.1f um of %d um fingers each" \
    $m9_fingers $edge_fingers $group_width [expr {int($m9_width)}]]

# Span in x of the group that a pad's stub reaches.
proc stub_target {column net} {
    global bump_columns bump_pitch pair_left group_width m9_spacing west_group east_group edge_width
    if {$net eq "VDD"} {
        if {$column == $bump_columns - 1} {
            return [list $east_group [expr {$east_group + $edge_width}]]
        }
        set left [expr {$pair_left + $column * $bump_pitch}]
    } else {
        if {$column == 0} {
            return [list $west_group [expr {$west_group + $edge_width}]]
        }
        set left [expr {$pair_left + ($column - 1) * $bump_pitch + $group_width + $m9_spacing}]
    }
    return [list $left [expr {$left + $group_width}]]
}

# Left edges of the groups of each net, with their finger counts. A group that runs under the
# keep-out's columns stops short of it.
proc groups {net} {
    global bump_columns bump_pitch pair_left group_width m9_spacing m9_fingers west_group east_group edge_fingers
    set found {}
    for {set gap 0} {$gap < $bump_columns - 1} {incr gap} {
        set left [expr {$pair_left + $gap * $bump_pitch}]
        if {$net eq "VSS"} {
            set left [expr {$left + $group_width + $m9_spacing}]
        }
        lappend found [list $left $m9_fingers]
    }
    lappend found [expr {$net eq "VDD" ? [list $east_group $edge_fingers] : [list $west_group $edge_fingers]}]
    return $found
}

# Boxes of the fingers of a group, from the core's bottom to its top or the keep-out.
proc group_boxes {left fingers} {
    global finger_pitch m9_width core_bottom core_top keepout_left keepout_bottom m9_spacing
    set boxes {}
    for {set finger 0} {$finger < $fingers} {incr finger} {
        set x1 [expr {$left + $finger * $finger_pitch}]
        set x2 [expr {$x1 + $m9_width}]
        set top [expr {$x2 > $keepout_left ? $keepout_bottom - $m9_spacing : $core_top}]
        lappend boxes [list $x1 $core_bottom $x2 $top]
    }
    return $boxes
}

# Boxes of a slotted pad around (x, y): fingers across it and a spine at each side.
proc pad_boxes {x y} {
    global pad_size pad_fingers m9_width
    set half [expr {$pad_size / 2}]
    set step [expr {($pad_size - $m9_width) / ($pad_fingers - 1)}]
    set boxes {}
    for {set finger 0} {$finger < $pad_fingers} {incr finger} {
        set bottom [expr {$y - $half + $finger * $step}]
        lappend boxes [list [expr {$x - $half}] $bottom [expr {$x + $half}] [expr {$bottom + $m9_width}]]
    }
    lappend boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x - $half + $m9_width}] [expr {$y + $half}]]
    lappend boxes [list [expr {$x + $half - $m9_width}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    return $boxes
}

# pads and supply pins
# Each pad is a pin of its net and a wire of the grid. Pads, groups and stubs are drawn before
# the grid, so that the M8 straps under them get their vias.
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
        set bpin [odb::dbBPin_create $bterm]
        foreach box [pad_boxes $x $y] {
            set box [lmap value $box {dbu $value}]
            odb::dbSBox_create $swire $m9 {*}$box STRIPE
            odb::dbBox_create $bpin $m9 {*}$box
        }
        $bpin setPlacementStatus FIRM
    }
    puts "bumps: $net [llength [lsearch -all -index 4 $bumps $net]] pads"

    # Draw the groups, and the stubs from the pad fingers across their group.
    set fingers 0
    foreach group [groups $net] {
        foreach box [group_boxes {*}$group] {
            odb::dbSBox_create $swire $m9 {*}[lmap value $box {dbu $value}] STRIPE
            incr fingers
        }
    }
    foreach bump [lsearch -all -inline -index 4 $bumps $net] {
        lassign $bump column row x y
        lassign [stub_target $column $net] group_left group_right
        foreach box [lrange [pad_boxes $x $y] 0 end-2] {
            lassign $box - bottom - top
            if {$net eq "VDD"} {
                set stub [list [expr {$x + $pad_size / 2}] $bottom $group_right $top]
            } else {
                set stub [list $group_left $bottom [expr {$x - $pad_size / 2}] $top]
            }
            odb::dbSBox_create $swire $m9 {*}[lmap value $stub {dbu $value}] STRIPE
        }
    }
    puts "bumps: $net $fingers M9 fingers"
}

# Write each pad with the group that its stubs reach.
proc report_bumps {file} {
    global bumps pad_size
    set report [open $file w]
    foreach bump $bumps {
        lassign $bump column row x y net
        lassign [stub_target $column $net] group_left group_right
        puts $report [format "bump %d %d %s %.3f %.3f pad %.1f group %.3f %.3f" $column $row $net $x $y $pad_size $group_left $group_right]
    }
    close $report
}

# Write the sign-off feed points: three on each finger of each pad.
proc write_sources {file} {
    global bumps pad_size
    set out [open $file w]
    puts $out "# generated by flow/vfe_top/bumps.tcl: feed points on the bump pads"
    puts $out "\[power\]"
    foreach net {VDD VSS} {
        set points {}
        foreach bump [lsearch -all -inline -index 4 $bumps $net] {
            lassign $bump column row x y
            foreach box [lrange [pad_boxes $x $y] 0 end-2] {
                lassign $box - bottom - top
                foreach shift {-5.0 0.0 5.0} {
                    lappend points [format {["M9", %.3f, %.3f]} [expr {$x + $shift}] [expr {($bottom + $top) / 2}]]
                }
            }
        }
        puts $out "sources.$net = \[\n    [join $points ",\n    "]\n\]"
        puts "bumps: $net [llength $points] feed points"
    }
    close $out
}
