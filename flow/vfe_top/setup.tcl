# vfe_top layout session setup

# The SRAM and tile views come in through LAYOUT_BLOCK_LEFS and LAYOUT_BLOCK_LIBS.
source flow/common/setup.tcl
source flow/vfe_top/settings.tcl

# Stages with several corners read the SRAMs' typical views at every corner, from
# LAYOUT_MACRO_LIBS, and the tile's view of each corner from LAYOUT_TILE_VIEWS.
if {[info exists ::env(LAYOUT_TILE_VIEWS)]} {
    foreach corner $corners {
        set only [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib $::env(LAYOUT_MACRO_LIBS) { read_liberty {*}$only $lib }
        read_liberty {*}$only $::env(LAYOUT_TILE_VIEWS)/vfe_tile_$corner.lib
    }
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Read the constraints and the wire values. The top's nets are long and run on M4 to M7,
# which the platform's single signal value prices at 1.6 times their resistance, so estimates take
# M4 and M5. M8 and M9 get the extraction rules' resistance, which the platform leaves out.
proc read_top_constraints {} {
    read_constraints
    set_wire_rc -signal -layers {M4 M5}
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
}

# Micron and database unit conversions.
proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# Snap a length in microns down onto a grid.
proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Instances of a master, ordered by the stripe number in their names.
proc stripe_instances {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp {(\d+)} [$inst getName] -> stripe]} { error "setup: no stripe number in [$inst getName]" }
        lappend found [list [scan $stripe %d] $inst]
    }
    set found [lsort -integer -index 0 $found]
    if {[llength [lsort -unique -index 0 $found]] != [llength $found]} { error "setup: two $master_name instances share a stripe" }
    return [lmap entry $found {lindex $entry 1}]
}

# M7 shorts that the router left, each as its x and the two nets.
proc m7_shorts {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set found {}
    foreach {- first second x y0 y1} [regexp -all -inline {violation type: Short\s+srcs: net:(\S+) net:(\S+)\s+bbox = \(([0-9.]+), ([0-9.]+)\) - \([0-9.]+, ([0-9.]+)\) on Layer M7} $text] {
        lappend found [list $x $first $second $y0 $y1]
    }
    return $found
}
