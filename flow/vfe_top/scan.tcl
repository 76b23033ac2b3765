# vfe_top scan flip-flops

source flow/vfe_top/setup.tcl
source flow/common/scan.tcl
open_stage 2_grid
read_top_constraints

# Swap before placement, so that the larger twins are placed from the start. The tiles keep
# their own chains, and the clock gates keep test_mode on SE as the RTL wires them.
swap_scan_flops scan_en
global_connect

save_stage 3_scan
