set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] extracted.tcl]
load_stage 6_route.odb
free_scan_enable
leave_switched_clocks_out_of_hold
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The ECO of r43 (r43e1, r43e2) put buffers on nets that extracted at over 600 fF, because nets that
# it made had no estimate at all. Every net that repair makes or changes here is estimated from its
# global route with the fitted wire values of the other stages, and every other net keeps its
# extracted parasitics. A placement estimate under the SPEF stops repair with EST-0104 (r47).
# The extraction of the routed database is the route stage's, read from its SPEF per corner, since an
# extraction in this session drops the router's patches and the router then stops on the wires left
# (DRT-1010 on r47).
remove_fillers
source [file join [file dirname [info script]] routing.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $corners {
    set spef [file join $build route_$corner.spef]
    if {![file exists $spef]} {
        error "eco: no extraction of the routed database at $spef"
    }
    read_spef -corner $corner $spef
}

proc eco_figures {} {
    set figures [dict create]
    dict set figures "setup WNS slow (ns)" [format %.3f [expr {[sta::worst_slack_scene slow max] * 1e9}]]
    dict set figures "setup TNS slow (ns)" [format %.3f [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
    dict set figures "setup endpoints missed" [sta::endpoint_violation_count max]
    dict set figures "hold WNS slow (ns)" [format %.3f [expr {[sta::worst_slack_scene slow min] * 1e9}]]
    dict set figures "hold WNS fast (ns)" [format %.3f [expr {[sta::worst_slack_scene fast min] * 1e9}]]
    dict set figures "hold endpoints missed" [sta::endpoint_violation_count min]
    foreach {check name} {-max_slew "slew pins over" -max_capacitance "capacitance pins over" -max_fanout "fanout pins over"} {
        dict set figures $name [violators $check]
    }
    return $figures
}

# The violation counters of this release crash with two scenes loaded, so the violators are counted
# from the report.
proc violators {check} {
    global reports
    set file [file join $reports eco_violators.txt]
    report_check_types $check -violators > $file
    set channel [open $file]
    set count [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    return $count
}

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

set before_figures [eco_figures]
report_corners "before the change"

# scan inputs
# Sign-off measures hold at the scan inputs from the mean clock arrival, which it finds at each corner
# in a session of its own. This session of two corners does not reproduce it: on r43's routed layout
# it read +0.030 ns at the fast corner where sign-off read -0.032 ns at test_scan_in[0]. The scan
# inputs have 31.5 ns of setup budget in shift and no setup check in the other modes, so the input
# buffer of each becomes a delay cell.
set scan_input_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match test_scan_in* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend scan_input_buffers [$inst getName]
        }
    }
}
set missed [expr {[llength $scan_input_buffers] > 0}]
dict for {name value} $before_figures {
    if {([string match *WNS* $name] && $value < 0) || ([string match *over $name] && $value > 0)} {
        set missed 1
    }
}
if {!$missed} {
    puts "eco: nothing missed, database unchanged"
    file copy -force [file join $build 6_route.odb] [file join $build 6_eco.odb]
    exit
}

# change
# Electrical repair first, since on r43 the long nets behind single-strength cells caused most of the
# setup and recovery misses, then setup, then hold with the same margin as the earlier stages.
# A tool error in the change or its routing rejects the change like a worse table does (on r47 the
# router stopped with DRT-0352 in the antenna round after the change).
if {[catch {
    set before [net_pins]
    repair_design -max_wire_length $max_wire_length
    repair_clock_slew
    repair_timing -setup -repair_tns 100 -max_passes 50
    repair_timing -hold -hold_margin 0.05 -allow_setup_violations
    # The cell swap comes after repair, which otherwise stops with EST-0104 on the swapped nets (r47).
    foreach name $scan_input_buffers {
        replace_cell [get_cells $name] sg13g2_dlygate4sd3_1
    }
    puts "eco: [llength $scan_input_buffers] scan input buffers made delay cells"
    join_regions
    detailed_placement -max_displacement {1500 300}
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
    # As in the global-route stage, congestion is allowed here (GRT-0116 on r47), and the change is kept
    # only when the detailed router leaves no marker.
    global_route -end_incremental -allow_congestion -congestion_report_file [file join $reports eco_congestion.rpt]
    # Diodes go in on the global routes, ahead of the detailed router, because a repair round after
    # it stopped the router with DRT-0352 on guides that congestion had been allowed on (r47).
    repair_antennas sg13g2_antennanp -ratio_margin 20 -diode_only
    filler_placement $fillers
    check_placement -verbose
    connect_supplies

    set drc_report [file join $reports eco_drc.rpt]
    set route_rounds 16
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds
    for {set round 1} {$round <= 3} {incr round} {
        set antennas [check_antennas]
        puts "eco: $antennas antenna violations before repair round $round"
        if {$antennas == 0} {
            break
        }
        remove_fillers
        repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
        filler_placement $fillers
        check_placement -verbose
        connect_supplies
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds
    }
    set markers [drc_markers $drc_report]
    set antennas [check_antennas -report_file [file join $reports eco_antennas.rpt]]
    write_db [file join $build 6_eco_trial.odb]
} message]} {
    puts "eco: change rejected ($message), routed database kept"
    file copy -force [file join $build 6_route.odb] [file join $build 6_eco.odb]
    exit
}

# acceptance
# The change is kept only when, on the same extraction, no figure is worse than before, at least one
# is better, and the router left no marker and no antenna.
read_extracted eco_after
set after_figures [eco_figures]
report_corners "after the change"
set table [open [file join $reports eco_table.txt] w]
puts $table [format "%-26s %12s %12s" figure before after]
set worse {}
set better 0
dict for {name value} $before_figures {
    set new [dict get $after_figures $name]
    puts $table [format "%-26s %12s %12s" $name $value $new]
    set larger_is_better [string match *WNS* $name]
    if {[string match *TNS* $name]} {
        set larger_is_better 1
    }
    if {($larger_is_better && $new < $value) || (!$larger_is_better && $new > $value)} {
        lappend worse $name
    } elseif {$new != $value} {
        incr better
    }
}
puts $table [format "%-26s %12s %12s" "DRC markers" - $markers]
puts $table [format "%-26s %12s %12s" "antenna nets" - $antennas]
close $table
puts [read [open [file join $reports eco_table.txt]]]

if {[llength $worse] == 0 && $better > 0 && $markers == 0 && $antennas == 0} {
    puts "eco: change accepted"
    file copy -force [file join $build 6_eco_trial.odb] [file join $build 6_eco.odb]
} else {
    puts "eco: change rejected (worse: [join $worse {, }]; $markers DRC markers, $antennas antenna nets), routed database kept"
    file copy -force [file join $build 6_route.odb] [file join $build 6_eco.odb]
}
