# vfe_top static drop estimate

source flow/vfe_top/setup.tcl
open_stage 5_place
read_top_constraints
set db_block [ord::get_db_block]

# instance powers
# The tiles and macros draw their budget and the top's cells share theirs by area. With
# LAYOUT_POWER, a table of instance and watts from a power run, each instance found in it draws
# its own power instead, taken at the same margin.
set measured [dict create]
set margin [expr {[info exists ::env(LAYOUT_POWER_MARGIN)] ? $::env(LAYOUT_POWER_MARGIN) : $power_margin}]
if {[info exists ::env(LAYOUT_POWER)]} {
    set file [open $::env(LAYOUT_POWER)]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        dict set measured [lindex $fields 0] [expr {[lindex $fields 5] * 1e3}]
    }
    close $file
}
set cell_area 0.0
set counted 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set key [string map {\\ {}} [$inst getName]]
    if {[dict exists $measured $key] && $name ne "vfe_tile"} {
        set power [dict get $measured $key]
        if {[dict exists $macro_power_mw $name]} {
            set power [expr {$power + [dict get $macro_power_mw $name]}]
        }
    } elseif {$name eq "vfe_tile"} {
        set power [expr {[info exists ::env(LAYOUT_TILE_MW)] ? $::env(LAYOUT_TILE_MW) : $tile_power_mw}]
    } elseif {[dict exists $macro_power_mw $name]} {
        set power [dict get $macro_power_mw $name]
    } elseif {[dict size $measured]} {
        continue
    } elseif {[$master getType] eq "CORE"} {
        set power [expr {$top_cells_power_mw * [$master getWidth] * [$master getHeight] / $cell_area}]
    } else {
        continue
    }
    set counted [expr {$counted + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power * $margin * 1e-3}]
}
puts [format "ir: %.1f mW of peak budget, taken at %.2f times, %.3f V" $counted $margin $supply_volts]

# sources
# Each bump pad feeds its net over its whole 16 um square.
foreach net {VDD VSS} {
    set file [open $build/reports/ir_sources_$net.txt w]
    foreach bpin [[$db_block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            puts $file [format "%.3f, %.3f, %.1f, %.3f" [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2}]] [um [$box getDX]] [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
        }
    }
    close $file
}

# drop
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $build/reports/ir_sources_$net.txt -voltage_file $build/reports/ir_$net.csv
}
