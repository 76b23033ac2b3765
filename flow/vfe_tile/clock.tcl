# vfe_tile clock tree

source flow/common/setup.tcl
source flow/vfe_tile/settings.tcl
source flow/common/scan.tcl
open_stage 5_place
read_constraints

# Price clock wires by M5, on which the tree's trunks run, rather than the platform's mean.
set_wire_rc -clock -layer M5

# tree
clock_tree_synthesis -root_buf $clock_root -buf_list $clock_buffers -max_skew $clock_skew

# Read the constraints again with the tree built, so that the port delays count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints

# Order the chains by clock leaf, so that most shift links need no hold delay.
restitch_scan_chains_by_leaf $build/reports/scan_chains.txt $build/reports/scan_chains_by_leaf.txt
detailed_placement
estimate_parasitics -placement

# repair
repair_timing -setup -repair_tns 100
set ::hold_parasitics {estimate_parasitics -placement}
repair_hold $hold_margin $hold_setup_margin
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_slacks $build/reports/6_clock_slack.rpt
report_clock_skew > $build/reports/6_clock_tree.rpt
foreach corner $corners {
    report_clock_latency -scenes $corner >> $build/reports/6_clock_tree.rpt
}
report_cts -out_file $build/reports/6_clock_cts.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $build/reports/6_clock_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $build/reports/6_clock_hold.rpt
report_design_area > $build/reports/6_clock_area.rpt
save_stage 6_clock
