# Hand-off session of one level at one corner: the corner's cells, the macros and blocks, the
# routed netlist and the corner's sign-off parasitics, from the hand-off files alone. OpenROAD
# writes the SDC, the program in which sign-off times; OpenSTA alone times the written files.

set platform $::env(PLATFORM_DIR)
set block $::env(LAYOUT_BLOCK)
set corner $::env(LAYOUT_CORNERS)
if {[llength $corner] != 1} {
    error "handoff: one corner a session, not $corner"
}

# LAYOUT_SEQ_DIR names another folder of the sequential libraries, the kit's by default; the
# hand-off sessions read copies there whose clock gates pass the clock in the shift mode.
set seq_dir [expr {[info exists ::env(LAYOUT_SEQ_DIR)] ? $::env(LAYOUT_SEQ_DIR) : "$platform/lib/NLDM"}]

# cells of the corner, then the macros and blocks
foreach flavour {LVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
    read_liberty $seq_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
if {[info exists ::env(LAYOUT_BLOCK_LIBS)]} {
    foreach lib $::env(LAYOUT_BLOCK_LIBS) { read_liberty $lib }
}

# In OpenROAD, which writes the SDC, the abstracts too: sign-off's helper for the mean clock
# arrival leaves the clock pins of hardened blocks and macros out of the mean, and knows them
# only from their LEF class there. Plain OpenSTA, which times the files, counts them in.
if {[info commands ::ord::get_db] ne ""} {
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    if {[info exists ::env(LAYOUT_BLOCK_LEFS)]} {
        foreach lef $::env(LAYOUT_BLOCK_LEFS) { read_lef $lef }
    }
}

# hand-off netlist and parasitics
read_verilog $::env(LAYOUT_NETLIST)
link_design $block
read_spef $::env(LAYOUT_SPEF)
