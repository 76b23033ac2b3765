# vfe_top power grid and pins

source flow/vfe_top/setup.tcl
open_stage 1_floorplan
read_top_constraints
set db_block [ord::get_db_block]
set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set keepout_left [expr {$die_width - $keepout_size}]
set keepout_bottom [expr {$die_height - $keepout_size}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps
source flow/vfe_top/bumps.tcl

# core grid
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m56_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 2.7
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $v7_cut_pitch

# tiles
# The tile's supply pins are its M6 straps; the top's M7 straps cross them.
define_pdn_grid -name tiles -macro -cells vfe_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs
# M5 straps at a quarter of the core pitch cross the macros' M4 supply pins, and M6 and M7
# straps at half the core pitch join them to M8. Over a macro M6 is the only layer for wires
# across it, and M7 the only one along it: denser straps there took the tracks that the
# line-buffer pin edges need, and the detailed route left up to 162 faults beside them.
define_pdn_grid -name srams -macro -cells [list $line_macro $score_macro $queue_macro] -starts_with POWER
add_pdn_stripe -grid srams -layer M5 -width $m5_width -spacing $m5_spacing -pitch $sram_pitch -offset 0.6
add_pdn_stripe -grid srams -layer M6 -width $m6_width -spacing $m6_spacing -pitch [expr {2 * $sram_pitch}] -offset 0.6
add_pdn_stripe -grid srams -layer M7 -width $sram_m7_width -spacing $m7_spacing -pitch [expr {2 * $sram_pitch}] -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid srams -layers {M7 M8} -cut_pitch $v7_cut_pitch

# Join the pads, groups and stubs to the M8 straps under them.
define_pdn_grid -name bumps -existing
add_pdn_connect -grid bumps -layers {M8 M9} -cut_pitch $v8_cut_pitch

pdngen

# Count the straps of each net on each layer from M5 up.
foreach net {VDD VSS} {
    set counts {}
    foreach swire [[$db_block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} continue
            if {[[$box getTechLayer] getName] eq "M9" && max([$box getDX], [$box getDY]) < [dbu $bump_pitch]} continue
            dict incr counts [[$box getTechLayer] getName]
        }
    }
    puts "grid: $net straps [lmap layer {M5 M6 M7 M8 M9} {format %s=%d $layer [expr {[dict exists $counts $layer] ? [dict get $counts $layer] : 0}]}]"
}

# report and checks
report_bumps $build/reports/bumps.txt
check_power_grid -net VDD
check_power_grid -net VSS
write_sources $build/reports/power_sources.toml

# pins
source flow/vfe_top/pins.tcl

save_stage 2_grid
