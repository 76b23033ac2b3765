# vfe_top scan shift constraints

# The speed grade's period, from the grade's file (VFE_GRADE: 1125 or 1200)
source constraints/grade_$::env(VFE_GRADE).tcl

# core clock
create_clock -name clk -period 10000 [get_ports clk]

# register port clock
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have a typical view only, so they take 10% each way.
set sram_cells [get_lib_cells {*/fakeram7_256x256 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Hold test mode for the whole mode: clock gates open, resets from their pins.
set_case_analysis 1 [get_ports test_mode]
# Leave scan_en free: it switches between shift and capture, so its paths to every SE pin are timed here.

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set host_clock [at_mean_arrival reg_clk]

# register port and its scan chain
set host_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[29]}]
set host_outputs [get_ports {reg_ack reg_rdata[*] reg_irq scan_out[29]}]
set_input_delay {*}$host_clock -max 3000 $host_inputs
set_input_delay {*}$host_clock -min 0 $host_inputs
set_output_delay {*}$host_clock -max 3000 $host_outputs
set_output_delay {*}$host_clock -min 0 $host_outputs

# every other port on the core clock
# In test mode both resets come straight from their pins, so rst_n is timed like any input here.
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[lsearch -exact $host_inputs $port] < 0} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
    if {[lsearch -exact $host_outputs $port] < 0} { lappend core_outputs $port }
}
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# clock crossings
# clk and reg_clk are asynchronous. The bridge moves request and acknowledge through two-flop
# synchronizers and holds address and data stable, so each crossing needs only its wire bounded
# to one core period of the functional mode.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound, the other way: request, address and data from the register port into the core.
set_max_delay $grade_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Crossing captures are asynchronous, so hold between the two clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same for the captures in the core.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# resets
# In test mode each reset pin also reaches the synchronizer that carries it into the other
# domain. Those captures are asynchronous, so bound them to one shift period as the inputs.
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks reg_clk]
# Same for reg_rst_n into the core clock's synchronizer and the register port's core-side registers.
set_max_delay 10000 -ignore_clock_latency -from [get_ports reg_rst_n] -to [get_clocks clk]
# The first stage of each reset synchronizer takes its input at any time, so hold has no meaning there.
set_false_path -hold -to [get_pins {u_reset_sync.u_sync.first_stage$_DFF_P_/D u_reg_bridge.u_port_reset.u_sync.first_stage$_DFF_P_/D u_reg_bridge.u_port_reset_core.u_sync.first_stage$_DFF_P_/D u_reg_bridge.u_core_reset_sync.first_stage$_DFF_P_/D}]

# scan enable
# scan_en, timed on the core clock, also selects shift in chain 29, whose registers run on reg_clk.
# Those captures are asynchronous, so bound them to one shift period as the resets.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
