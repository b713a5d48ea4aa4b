set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage 6_route.odb
free_scan_enable
set block [ord::get_db_block]

# parasitics
# Sign-off's own SPEF of the routed layout, when FLOW_ECO_PARASITICS names its folder. The flow's
# extraction read setup 14.9 ns better than sign-off on r20.
set parasitics [expr {[info exists ::env(FLOW_ECO_PARASITICS)] ? $::env(FLOW_ECO_PARASITICS) : ""}]
define_process_corner -ext_model_index 0 X
if {$parasitics ne ""} {
    read_spef -corner slow [file join $parasitics slow_1p08V_125C.spef]
    read_spef -corner fast [file join $parasitics fast_1p32V_m40C.spef]
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}
report_corners "before the change"

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

# change
# FLOW_ECO_EDITS names the change as a Tcl file run on this session. Without it the change is one
# more round of timing repair, made only where setup at the slow or hold at the fast corner is
# missed. A routed database with neither miss passes through unchanged.
set edits [expr {[info exists ::env(FLOW_ECO_EDITS)] && $::env(FLOW_ECO_EDITS) ne ""}]
set missed [expr {[sta::worst_slack_scene slow max] < 0 || [sta::worst_slack_scene fast min] < 0}]
if {!$edits && !$missed} {
    puts "eco: no slack missed, database unchanged"
    write_db [file join $build 6_eco.odb]
    exit
}
set before [net_pins]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
source [file join [file dirname [info script]] routing.tcl]
global_route -start_incremental
if {$edits} {
    source $::env(FLOW_ECO_EDITS)
} else {
    repair_timing -setup -repair_tns 100
    repair_timing -hold -hold_margin 0.05 -allow_setup_violations
}
join_regions
detailed_placement -max_displacement {1500 300}
filler_placement $fillers
check_placement -verbose
connect_supplies

# The router keeps the old wire of a net whose pins moved, so every net whose pins changed loses its
# wires and is routed again.
set touched 0
dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets routed again"
global_route -end_incremental -congestion_report_file [file join $reports eco_congestion.rpt]

set drc_report [file join $reports eco_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 8
set antennas [check_antennas -report_file [file join $reports eco_antennas.rpt]]
puts "eco: [drc_markers $drc_report] DRC markers, $antennas antenna violations"
write_db [file join $build 6_eco.odb]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners "after the change"
