# vfe_top tile and macro placement

# Place an instance at a lower-left corner in microns and fix it.
proc place_fixed {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macros: %-40s %-20s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] [um [$box xMin]] [um [$box yMin]] $orient]
}

# tile array
# Tile 2c is in the south row of column c and tile 2c+1 in the north row. The south row is
# mirrored about the x axis, so that the pin edges of both rows face the channel between them.
set row_pitch [snap [expr {$tile_height + $tile_channel}] $row_height]
set north_row [snap [expr {$core_top - $side_gap - $tile_height}] $row_height]
set south_row [expr {$north_row - $row_pitch}]
set tiles [stripe_instances vfe_tile]
foreach inst $tiles {
    regexp {(\d+)} [$inst getName] -> number
    set column [expr {$number / 2}]
    set x [expr {$array_left + $column * $column_pitch}]
    if {$number % 2} {
        place_fixed $inst $x $north_row R0
    } else {
        place_fixed $inst $x $south_row MX
    }
}

# line buffers
# One pair under each tile column, pin edges facing each other across a channel centred under
# the column. Stripe 2c sits west, mirrored, and stripe 2c+1 east. Neighbouring pairs abut back
# to back.
set strip_top [expr {$core_bottom + $line_height}]
set strip_edges [list $core_left]
for {set column 1} {$column < $tile_columns} {incr column} {
    lappend strip_edges [expr {$array_left + $column * $column_pitch - $side_gap}]
}
set strip_right [expr {$array_right + $side_gap}]
lappend strip_edges $strip_right
set stripe 0
foreach inst [stripe_instances $line_macro] {
    set column [expr {$stripe / 2}]
    if {$stripe % 2} {
        place_fixed $inst [expr {[lindex $strip_edges [expr {$column + 1}]] - $line_width}] $core_bottom R0
    } else {
        place_fixed $inst [lindex $strip_edges $column] $core_bottom MY
    }
    incr stripe
}
set line_channel [expr {$column_pitch - 2 * $line_width}]
set band [expr {$south_row - $strip_top}]
puts [format "macros: line-buffer channels %.2f um, band between macros and tiles %.2f um" $line_channel $band]
if {$band < $tile_channel} { error "macros: the band between the line buffers and the tiles is under a channel" }

# east column
# Two stacks of score-line macros and two of queues, each pair facing a channel of its own.
# The stacks hang from the channel between the tile rows, so that the scores enter the
# suppression logic at the top and the results leave for the south pins below.
set score_width [um [[[ord::get_db] findMaster $score_macro] getWidth]]
set score_height [um [[[ord::get_db] findMaster $score_macro] getHeight]]
set queue_width [um [[[ord::get_db] findMaster $queue_macro] getWidth]]
set queue_height [um [[[ord::get_db] findMaster $queue_macro] getHeight]]
set east_width [expr {$core_right - $strip_right}]
set east_channels [expr {$east_width - 2 * $score_width - 2 * $queue_width}]
set score_channel [snap [expr {$east_channels / 2}] $site_width]
set queue_channel [expr {$east_channels - $score_channel}]
set stack_top [expr {$south_row + $tile_height}]
set score_bottom [snap [expr {$stack_top - 4 * $score_height - 3 * $score_gap}] $macro_grid]
set queue_bottom [snap [expr {$stack_top - 4 * $queue_height}] $macro_grid]
set columns [list \
    $strip_right \
    [expr {$strip_right + $score_width + $score_channel}] \
    [expr {$strip_right + 2 * $score_width + $score_channel}] \
    [expr {$core_right - $queue_width}]]
set stripe 0
foreach inst [stripe_instances $score_macro] {
    set level [expr {3 - $stripe % 4}]
    set y [expr {$score_bottom + $level * ($score_height + $score_gap)}]
    if {$stripe < 4} {
        place_fixed $inst [lindex $columns 0] $y MY
    } else {
        place_fixed $inst [lindex $columns 1] $y R0
    }
    incr stripe
}
set stripe 0
foreach inst [stripe_instances $queue_macro] {
    set level [expr {3 - $stripe % 4}]
    set y [expr {$queue_bottom + $level * $queue_height}]
    if {$stripe < 4} {
        place_fixed $inst [lindex $columns 2] $y MY
    } else {
        place_fixed $inst [lindex $columns 3] $y R0
    }
    incr stripe
}
puts [format "macros: east column %.2f um wide, score channel %.2f um, queue channel %.2f um, stacks from %.2f and %.2f to %.2f um" \
    $east_width $score_channel $queue_channel $score_bottom $queue_bottom $stack_top]
