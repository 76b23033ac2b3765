# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first library sets the time unit, so a standard-cell library in ps goes first and the
# macros' libraries, in ns, go last.
set platform $::env(PLATFORM_DIR)
set flavours $::env(SYNTH_FLAVOURS)
foreach flavour $flavours {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
foreach lib $::env(SYNTH_BLOCK_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# cells
# Flip-flops are only those with a scan twin of the same outline (DFFHQN to SDFH); the swap
# happens after the floorplan. Clock gates and scan flops come from the RTL and the layout only.
set_dont_use $::env(SYNTH_DONT_USE)

# registers
# Keep every register of the text under its own name and polarity, so that the sign-off
# comparison with the RTL can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set_reset_inputs $::env(SYNTH_RESETS)
foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
}
foreach parameter $::env(SYNTH_PARAMETERS) {
    read_rtl -parameter $parameter
}
foreach module $::env(SYNTH_KEEP) {
    set_keep_hierarchy $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
synthesize -stages $out/stages

# reports
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 -format full > $out/paths.rpt
report_estimate -path_count 10 > $out/estimate.rpt
write_register_record $out/registers.tsv
# Write one module in which every cell's name begins with the path of its kept module, so that
# the layout can find the cells of a unit by name.
write_netlist -flat -paths $out/$top.v
