set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] extracted.tcl]
load_stage 6_route.odb
# Open: on r43 the slew repair here put an sg13g2_buf_1 on a net that extracted at 610 fF, and setup
# came out worse after routing than before the change (run r43e1). The session underestimates the
# nets that the change makes, by the platform's low Metal5 capacitance or by giving them no estimate
# at all; which of the two has not been settled.
free_scan_enable
set block [ord::get_db_block]

# parasitics
# Sign-off's own SPEF of the routed layout, when FLOW_ECO_PARASITICS names its folder, otherwise the
# flow's extraction read the same way (extracted.tcl).
set parasitics [expr {[info exists ::env(FLOW_ECO_PARASITICS)] ? $::env(FLOW_ECO_PARASITICS) : ""}]
if {$parasitics ne ""} {
    read_spef -corner slow [file join $parasitics slow_1p08V_125C.spef]
    read_spef -corner fast [file join $parasitics fast_1p32V_m40C.spef]
} else {
    read_extracted eco_before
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
# Clock-pin slew
# Sign-off read up to 180 ps at the typical corner (limit 150 ps) on register
# clock pins of a net of 219 fF behind an sg13g2_buf_8, where the slow corner reads 249 ps (r43).
# Each buffer that drives a register clock pin with more than 150 / 0.72 = 208 ps at the slow
# corner takes the next drive strength.
proc upsize_clock_drivers {} {
    set next [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
        sg13g2_buf_8 sg13g2_buf_16]
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 0.208} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $next $master]} {
            dict set drivers [$inst getName] [dict get $next $master]
        }
    }
    dict for {name master} $drivers {
        replace_cell [get_cells $name] $master
        puts "eco: clock driver $name to $master"
    }
    puts "eco: [dict size $drivers] clock drivers upsized"
}

set before [net_pins]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
remove_fillers
source [file join [file dirname [info script]] routing.tcl]
global_route -start_incremental
if {$edits} {
    source $::env(FLOW_ECO_EDITS)
} else {
    # On sign-off's parasitics of r43, nets of 200 to 640 fF behind single-strength cells (slews up to
    # 3.5 ns) made most of the setup and recovery miss, so slew and capacitance come first.
    repair_design
    upsize_clock_drivers
    repair_timing -setup -repair_tns 100 -max_passes 50
    # The switched clocks of the egress port B are generated clocks, and with two corners loaded
    # their latency mixes the corners: on r43 this session read -0.44 ns of hold at the fast corner on
    # their paths, where sign-off, one corner at a time, read none, and the delay cells that the first
    # round put there broke a max_delay path by 0.90 ns. Hold repair leaves their paths out; sign-off
    # judges them.
    set switched [get_clocks -quiet {clk_core_b_hi clk_core_b_lo clk_egr_b_hi clk_egr_b_lo}]
    if {[llength $switched] != 4} {
        error "eco: [llength $switched] of the four switched port B clocks found"
    }
    set_false_path -hold -from $switched
    set_false_path -hold -to $switched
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
# Antennas as in the route stage: a diode beside each gate still over the ratio, and the router again.
set antennas [check_antennas]
puts "eco: $antennas antenna violations after the first routing"
if {$antennas > 0} {
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
    filler_placement $fillers
    check_placement -verbose
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 8
}
set antennas [check_antennas -report_file [file join $reports eco_antennas.rpt]]
puts "eco: [drc_markers $drc_report] DRC markers, $antennas antenna violations"
write_db [file join $build 6_eco.odb]

read_extracted eco_after
report_corners "after the change (hold without the switched port B clocks)"
