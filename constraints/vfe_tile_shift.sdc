# vfe_tile scan shift constraints

# The speed grade's minimum input delays, from the grade's file (VFE_GRADE: 1125 or 1200)
source constraints/grade_$::env(VFE_GRADE).tcl

# core clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Hold test mode for the whole mode: clock gates open, resets from their pins.
set_case_analysis 1 [get_ports test_mode]
# Leave scan_en free: it switches between shift and capture, so its paths to every SE pin are timed here.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# tile ports
# The top passes the scan ports straight to its own pins, whose shift budget is 3.0 ns, and adds
# up to 0.5 ns of its own wire; every other port is held to the same figure.
source /opt/signoff/sdc.tcl
set tile_clock [at_mean_arrival clk]
set tile_inputs [all_inputs -no_clocks]
set tile_outputs [all_outputs]
set_input_delay {*}$tile_clock -max 3500 $tile_inputs

# Minimum input delays
# The top launches the same paths in shift as in the functional mode, so they are the same.
foreach {ports delay} $tile_input_min {
    set_input_delay {*}$tile_clock -min $delay [expr {$ports eq "*" ? $tile_inputs : [get_ports $ports]}]
}
set_output_delay {*}$tile_clock -max 3500 $tile_outputs
set_output_delay {*}$tile_clock -min 0 $tile_outputs
