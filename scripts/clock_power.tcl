# Clock network power by net

# Run with CLOCK_POWER_RUN=<sign-off run of vfe_top> CLOCK_POWER_OUT=<file>
# openroad -no_init -exit scripts/clock_power.tcl, or through scripts/clock_power.py.

proc fail {message} {
    puts stderr "clock_power: $message"
    exit 1
}

foreach name {CLOCK_POWER_RUN CLOCK_POWER_OUT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set run $::env(CLOCK_POWER_RUN)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set odb_file $run/layout/final.odb
set spef_file $run/parasitics/TT.spef
set ports_file $run/power/ports.sdc
set activity_file $run/activity/activity.tcl
foreach file [list $odb_file $spef_file $ports_file $activity_file] {
    if {![file exists $file]} { fail "missing $file" }
}
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
if {![llength $macro_libs]} { fail "no macro libraries in $run/power" }

# read the TT views as sign-off does
suppress_message STA 1212
foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach flavour {RVT LVT SLVT} {
        set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*]
        if {![llength $found]} { fail "no $group $flavour TT library in $platform" }
        read_liberty [lindex [lsort $found] end]
    }
}
foreach lib $macro_libs { read_liberty $lib }
puts "clock_power: reading $odb_file"
read_db $odb_file
puts "clock_power: reading $spef_file"
read_spef $spef_file
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports_file
# The activity file fills an array in the sign-off namespace.
puts "clock_power: annotating activity"
namespace eval ::so {}
source $activity_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc sink_kind {iterm} {
    set master [[$iterm getInst] getMaster]
    set cell [$master getName]
    if {[$master isBlock]} { return [expr {$cell eq "vfe_tile" ? "tile" : "sram"}] }
    if {[string match ICG* $cell]} { return icg }
    if {[string match BUF* $cell] || [string match INV* $cell]} { return buffer }
    if {[string match DFF* $cell] || [string match SDF* $cell] || [string match ASYNC* $cell]} { return register }
    if {[string match DHL* $cell] || [string match DLL* $cell]} { return register }
    return other
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

# walk each tree
# A net is gated once an ICG stands above it. The SRAM branches are the nets that the flow's
# clock_buffer_* cells drive and the ICG outputs below them.
set out [open $::env(CLOCK_POWER_OUT) w]
puts $out [join {root net class depth gated driver cell x_um y_um sinks registers icgs buffers tiles srams others wire_ff pin_ff density internal_uw switching_uw leakage_uw total_uw} \t]
set count 0
foreach root {clk reg_clk} {
    set bterm [$block findBTerm $root]
    if {$bterm eq "NULL"} { fail "no port $root" }
    set queue [list [list [$bterm getNet] 0 0 ""]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net depth gated branch
        set queue [lrange $queue 1 end]
        array unset kinds
        foreach kind {register icg buffer tile sram other} { set kinds($kind) 0 }
        set sinks 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                continue
            }
            if {![$iterm isInputSignal]} continue
            set kind [sink_kind $iterm]
            incr kinds($kind)
            incr sinks
            if {$kind in {buffer icg}} {
                set next [output_net [$iterm getInst]]
                if {$next eq "NULL"} continue
                set next_gated [expr {$gated || $kind eq "icg"}]
                set next_branch $branch
                if {[string match clock_buffer_* [[$iterm getInst] getName]]} { set next_branch sram }
                lappend queue [list $next [expr {$depth + 1}] $next_gated $next_branch]
            }
        }

        if {$depth == 0} {
            set class root
        } elseif {$branch eq "sram"} {
            set class sram
        } elseif {$kinds(tile) > 0} {
            set class tile
        } elseif {$gated} {
            set class gated
        } elseif {$kinds(register) > 0} {
            set class leaf
        } else {
            set class trunk
        }

        set sta_net [sta::find_net [$net getName]]
        set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
        set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
        set power {0 0 0 0}
        set density 0
        set cell port
        set name $root
        set x 0.0
        set y 0.0
        if {$driver ne ""} {
            set name [$driver getName]
            set cell [[$driver getMaster] getName]
            lassign [$driver getLocation] x y
            set x [expr {double($x) / $dbu}]
            set y [expr {double($y) / $dbu}]
            set power [sta::instance_power [sta::find_instance $name] $scene]
            foreach iterm [$driver getITerms] {
                if {[$iterm isOutputSignal]} {
                    set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
                    set density [lindex [get_property $pin activity] 0]
                }
            }
        }
        lassign $power internal switching leakage total
        puts $out [join [list $root [$net getName] $class $depth $gated $name $cell \
            [format %.2f $x] [format %.2f $y] $sinks $kinds(register) $kinds(icg) $kinds(buffer) \
            $kinds(tile) $kinds(sram) $kinds(other) [format %.3f $wire_cap] \
            [format %.3f $pin_cap] $density [format %.4f [expr {$internal * 1e6}]] \
            [format %.4f [expr {$switching * 1e6}]] [format %.5f [expr {$leakage * 1e6}]] \
            [format %.4f [expr {$total * 1e6}]]] \t]
        incr count
    }
    puts "clock_power: $root walked, $count nets so far"
}
close $out
puts "clock_power: wrote $count nets to $::env(CLOCK_POWER_OUT)"
