source flow/setup.tcl
read_stage $::env(ACCOUNT_STAGE)
# The placement estimate leaves the wires of ideal clock nets out, so the clocks are propagated first.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scene [sta::cmd_scene]

# cells and nets of the stage, one a line, for scripts/area_account.py
set out [open $::env(ACCOUNT_DUMP) w]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    puts $out [join [list inst [$inst getName] [$master getName] $area] \t]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set drivers {}
    set sinks {}
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend drivers $pin
        } else {
            lappend sinks $pin
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend drivers port:[$bterm getName]
        } else {
            lappend sinks port:[$bterm getName]
        }
    }
    set capacitance ""
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net ne "NULL"} {
        set capacitance [format %.3f [expr {[$sta_net capacitance $scene max] * 1e15}]]
    }
    puts $out [join [list net [$net getName] [$net getSigType] $capacitance [join $drivers " "] [join $sinks " "]] \t]
}
close $out
