# vfe_top functional constraints

# The speed grade's period, from the grade's file (VFE_GRADE: 1125 or 1200)
source constraints/grade_$::env(VFE_GRADE).tcl

# core clock
create_clock -name clk -period $grade_period [get_ports clk]

# register port clock
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Hold scan shift and the test bypasses off: this is the functional mode.
set_case_analysis 0 [get_ports test_mode]
# Shift is off in the functional mode; the flow frees this pin again so that scan paths get hold repair.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival reg_clk]

# pixel stream
set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser}]
set_input_delay {*}$core_clock -max 400 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_clock -min 0 [get_ports s_axis_tready]

# result stream
set_input_delay {*}$core_clock -max 445 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min 0 [get_ports m_axis_tready]
set result_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_clock -max 445 $result_outputs
set_output_delay {*}$core_clock -min 0 $result_outputs

# register port
set host_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$host_clock -max 2000 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 2000 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# test ports
# Chains 0 to 28 hold core registers and chain 29 the register port's.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 29} {incr chain} {
    lappend core_scan_in [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set core_test_inputs [concat [get_ports {test_mode scan_en}] $core_scan_in]
set_input_delay {*}$core_clock -max 400 $core_test_inputs
set_input_delay {*}$core_clock -min 0 $core_test_inputs
set_output_delay {*}$core_clock -max 400 $core_scan_out
set_output_delay {*}$core_clock -min 0 $core_scan_out
set tile_scan_in [lrange $core_scan_in 0 23]
set tile_scan_out [lrange $core_scan_out 0 23]
# The tiles' chains shift only with scan_en high, which the shift mode times. The tile's model
# has their arcs without that condition, and the tile's clock pin is reached 200 ps early, so
# their scan inputs get a second cycle here. With scan_en at 0 no scan input reaches a register:
# the tile's equivalence run holds scan_en at 0 and proves its netlist equal to the RTL, which
# never reads scan_in.
set_multicycle_path -setup 2 -from $tile_scan_in
# Hold stays at the launching edge for the tiles' scan inputs.
set_multicycle_path -hold 1 -from $tile_scan_in
# The tiles' scan outputs, which only the shift mode reads, get a second cycle too.
set_multicycle_path -setup 2 -to $tile_scan_out
# Hold stays at the launching edge for the tiles' scan outputs.
set_multicycle_path -hold 1 -to $tile_scan_out
set_input_delay {*}$host_clock -max 400 [get_ports {scan_in[29]}]
set_input_delay {*}$host_clock -min 0 [get_ports {scan_in[29]}]
set_output_delay {*}$host_clock -max 400 [get_ports {scan_out[29]}]
set_output_delay {*}$host_clock -min 0 [get_ports {scan_out[29]}]

# resets
# The resets are timed only by their bounds below, which leave out clock latency. Their input
# delays therefore name the clock alone: a reference pin would add the tree's mean latency to
# the arrival and use up the bound.
set_input_delay -clock clk -max 400 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock reg_clk -max 400 [get_ports reg_rst_n]
set_input_delay -clock reg_clk -min 0 [get_ports reg_rst_n]
# rst_n is asynchronous and enters a two-flop synchronizer: bound its wire to one core period, no hold.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer's first stage takes rst_n at any time, so hold has no meaning there.
set_false_path -hold -from [get_ports rst_n]
# reg_rst_n is asynchronous and enters a two-flop synchronizer on reg_clk: bound its wire to one core period, no hold.
set_max_delay $grade_period -ignore_clock_latency -from [get_ports reg_rst_n]
# The synchronizer's first stage takes reg_rst_n at any time, so hold has no meaning there.
set_false_path -hold -from [get_ports reg_rst_n]

# clock crossings
# clk and reg_clk are asynchronous. The bridge moves request and acknowledge through two-flop
# synchronizers and holds address and data stable, so each crossing needs only its wire bounded
# to one core period.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound, the other way: request, address and data from the register port into the core.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Crossing captures are asynchronous, so hold between the two clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same for the captures in the core.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
