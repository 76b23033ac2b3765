# vfe_tile functional constraints

# The speed grade's period and port budgets, from the grade's file (VFE_GRADE: 1125 or 1200)
source constraints/grade_$::env(VFE_GRADE).tcl

# core clock
create_clock -name clk -period $grade_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Hold scan shift and the test bypasses off: this is the functional mode.
set_case_analysis 0 [get_ports test_mode]
# Shift is off in the functional mode; the flow frees this pin again so that scan paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# tile ports
# The top launches every tile input from a register and captures every output in one, over up to
# 450 um of wire, so most of the period belongs to the top and the tile keeps the pin-to-register part.
source /opt/signoff/sdc.tcl
set tile_clock [at_mean_arrival clk]
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]
foreach {ports delay} $tile_input_max {
    set_input_delay {*}$tile_clock -max $delay [expr {$ports eq "*" ? $tile_inputs : [get_ports $ports]}]
}

# Minimum input delays
# Each is the earliest arrival that the routed top delivers at the tile's pins at FF, less 10 ps.
foreach {ports delay} $tile_input_min {
    set_input_delay {*}$tile_clock -min $delay [expr {$ports eq "*" ? $tile_inputs : [get_ports $ports]}]
}
set_output_delay {*}$tile_clock -max $tile_output_max $tile_outputs
set_output_delay {*}$tile_clock -min 0 $tile_outputs
