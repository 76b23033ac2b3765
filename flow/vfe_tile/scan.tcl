# vfe_tile scan flip-flops

source flow/common/setup.tcl
source flow/common/scan.tcl
open_stage 2_grid
read_constraints

# Swap before placement, so that the larger twins are placed from the start. Clock gates keep
# test_mode on SE as the RTL wires them.
swap_scan_flops scan_en

save_stage 3_scan
