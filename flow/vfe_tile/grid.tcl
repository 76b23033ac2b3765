# vfe_tile power grid and pins

source flow/common/setup.tcl
open_stage 1_floorplan
read_constraints

set block_db [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block_db getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Hamming units
# The popcount trees switch hardest. They lie at the east end, under the reference pins, over a
# width in proportion to their share of the cell area.
set hamming_insts {}
set hamming_area 0.0
set total_area 0.0
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    set total_area [expr {$total_area + $area}]
    if {[string match *u_hamming* [$inst getName]]} {
        lappend hamming_insts $inst
        set hamming_area [expr {$hamming_area + $area}]
    }
}
set hamming_share [expr {$hamming_area / $total_area}]
set hamming_left [expr {$core_right - $hamming_share * ($core_right - $core_left)}]
puts "grid: Hamming units hold [format %.0f [expr {100 * $hamming_share}]]% of the cell area, east of x = [format %.2f $hamming_left] um"

# Keep the Hamming units at the east end. Other cells may share the region.
set region [odb::dbRegion_create $block_db hamming]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($hamming_left * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region hamming]
foreach inst $hamming_insts { $group addInst $inst }

# grid
# M5 pairs every 5.4 um and M6 pairs every 5.4 um; the M6 straps are the tile's supply pins.
set strap_pitch 5.4
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513

# Put a second set of M5 pairs halfway between the first over the whole core. Over the Hamming
# units alone, two clock buffers of a gated branch that stood side by side on one rail, west of
# them, dropped VSS by 0.501% at peak against the tile's 0.5%.
set dense_offset [expr {0.3 + $strap_pitch / 2}]
set dense_count [expr {int(floor(($core_right - $core_left - $dense_offset - 0.4) / $strap_pitch)) + 1}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $dense_offset -number_of_straps $dense_count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# pins
source flow/$block/pins.tcl

save_stage 2_grid
