# Worst setup and hold slack at the timed input pins of the SRAM macros, one corner and one mode a
# session (design review row R-11, and row R-2 for the bist mode), and the count of delay cells.
# Parasitics are sign-off's own SPEF of the routed layout when MACRO_SPEF names its folder, otherwise
# the flow's extraction.
#   MACRO_CORNER=slow|fast MACRO_MODE=func|bist MACRO_SPEF=build/signoff/octans_xpf/parasitics \
#     FLOW_BUILD=build/flow openroad -exit -no_init scripts/macro_pin_timing.tcl
# MACRO_PINS, a glob on the full pin name, keeps only the pins that match (u_egress.*/B_* for port B of
# the egress macros).
set corner $::env(MACRO_CORNER)
set mode [expr {[info exists ::env(MACRO_MODE)] ? $::env(MACRO_MODE) : "func"}]
set stage [expr {[info exists ::env(MACRO_STAGE)] ? $::env(MACRO_STAGE) : "7_final.odb"}]
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
load_stage $stage constraints/$mode.sdc
set spef_names [dict create slow slow_1p08V_125C.spef fast fast_1p32V_m40C.spef]
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
    set spef [file join $::env(MACRO_SPEF) [dict get $spef_names $corner]]
    if {![file exists $spef]} {
        error "macro_pin_timing: no parasitics at $spef"
    }
    read_spef $spef
    set source "sign-off SPEF"
} else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set source "flow extraction"
}

set pattern [expr {[info exists ::env(MACRO_PINS)] && $::env(MACRO_PINS) ne "" ? $::env(MACRO_PINS) : "*"}]
set block [ord::get_db_block]
set timed 0
set untimed 0
foreach side {max min} {
    set worst($side) 1e30
    set where($side) ""
    set misses($side) 0
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND CLOCK}
            || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {![string match $pattern "[$inst getName]/[$mterm getName]"]} {
            continue
        }
        set pin [get_pins "[$inst getName]/[$mterm getName]"]
        set any 0
        foreach side {max min} {
            set slack [get_property $pin slack_$side]
            if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e3} {
                continue
            }
            set any 1
            if {$slack < $worst($side)} {
                set worst($side) $slack
                set where($side) [get_full_name $pin]
            }
            if {$slack < 0} {
                incr misses($side)
            }
        }
        if {$any} {
            incr timed
        } else {
            incr untimed
        }
    }
}
if {$timed == 0} {
    error "macro_pin_timing: no timed macro input pin"
}
set delay_cells 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
        incr delay_cells
    }
}
puts [format "macro pins %s, %s mode, %s corner (%s, %s): %d timed inputs, %d untimed" \
    $pattern $mode $corner $stage $source $timed $untimed]
foreach {side label} {max setup min hold} {
    puts [format "  %s: worst %.3f ns at %s, %d pins miss" $label $worst($side) $where($side) $misses($side)]
}
puts "  delay cells (sg13g2_dlygate*): $delay_cells"
