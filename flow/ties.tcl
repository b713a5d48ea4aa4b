set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage 6_eco.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set trial [file join $build 6_ties_trial.odb]
set route_result [file join $reports ties_route.txt]
file delete -force $trial $route_result

# The floorplan gives every tied pin its own tie cell (repair_tie_fanout), 3,747 cells or 27,194 um2
# on r49. Here pins within one 50 um square share a tie cell, up to the fanout limit of 8. Tied nets
# are not timed, so the closed timing of the ECO stage stays as it is.
set bin_um 50.0
set max_loads 8

source [file join [file dirname [info script]] routing.tcl]
global_route -start_incremental

proc tie_area {} {
    global dbu
    set area 0.0
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[regexp {^sg13g2_tie(hi|lo)$} [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr count
        }
    }
    return [list $count $area]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

lassign [tie_area] ties_before area_before
set kept_nets {}
set keepers [dict create]
set removed 0
set skipped 0
foreach {master port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    # every load pin of a tie cell of this kind, binned by place
    set bins [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} {
            error "ties: [$inst getName] drives no net"
        }
        # a tie that drives a port stays as it is
        if {[llength [$net getBTerms]] > 0} {
            incr skipped
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $inst} {
                continue
            }
            lassign [pin_center $iterm] x y
            set key [list [expr {int($y / ($bin_um * $dbu))}] [expr {int($x / ($bin_um * $dbu))}]]
            dict lappend bins $key [list $x $y $iterm $inst]
        }
    }
    # In each square the pins are taken in order of x and dealt into as few groups of up to 8 as hold
    # them, in runs of neighbours. Each group keeps the tie cell nearest its centre and drops the rest.
    foreach key [lsort -dictionary [dict keys $bins]] {
        set loads [lsort -integer -index 0 [dict get $bins $key]]
        set count [llength $loads]
        set groups [expr {($count + $max_loads - 1) / $max_loads}]
        set size [expr {($count + $groups - 1) / $groups}]
        for {set first 0} {$first < $count} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            set cx 0.0
            set cy 0.0
            foreach load $group {
                set cx [expr {$cx + [lindex $load 0]}]
                set cy [expr {$cy + [lindex $load 1]}]
            }
            set cx [expr {$cx / [llength $group]}]
            set cy [expr {$cy / [llength $group]}]
            set keeper ""
            set best 0
            foreach load $group {
                set inst [lindex $load 3]
                if {[dict exists $keepers $inst]} {
                    continue
                }
                lassign [$inst getLocation] ix iy
                set distance [expr {abs($ix - $cx) + abs($iy - $cy)}]
                if {$keeper eq "" || $distance < $best} {
                    set keeper $inst
                    set best $distance
                }
            }
            # a tie cell that drove pins in two groups serves only the first
            if {$keeper eq ""} {
                continue
            }
            dict set keepers $keeper 1
            set keeper_net [[$keeper findITerm $port] getNet]
            set moved 0
            foreach load $group {
                set iterm [lindex $load 2]
                if {[$iterm getNet] ne $keeper_net} {
                    $iterm disconnect
                    $iterm connect $keeper_net
                    incr moved
                }
            }
            if {$moved > 0} {
                lappend kept_nets $keeper_net
            }
        }
    }
    # tie cells left without a load go, with their nets
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        set net [[$inst findITerm $port] getNet]
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
}
lassign [tie_area] ties_after area_after
puts [format "ties: %d tie cells (%.0f um2) before, %d (%.0f um2) after; %d removed, %d nets joined, %d driving a port kept" \
    $ties_before $area_before $ties_after $area_after $removed [llength $kept_nets] $skipped]

# Each net that gained pins loses its wire and is routed again; the removed cells' places are filled.
foreach net [lsort -unique $kept_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion -congestion_report_file [file join $reports ties_congestion.rpt]
filler_placement $fillers
check_placement -verbose
connect_supplies

set drc_report [file join $reports ties_drc.rpt]
set route_rounds 16
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "ties: $antennas antenna violations before repair round $round"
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
set antennas [check_antennas -report_file [file join $reports ties_antennas.rpt]]
write_db $trial

set channel [open $route_result w]
puts $channel "DRC markers\t$markers"
puts $channel "antenna nets\t$antennas"
puts $channel "tie cells before\t$ties_before"
puts $channel "tie cells after\t$ties_after"
puts $channel "tie area before (um2)\t[format %.0f $area_before]"
puts $channel "tie area after (um2)\t[format %.0f $area_after]"
close $channel

# the trial database's own extraction, per corner, for the measuring sessions after this one
source [file join [file dirname [info script]] extracted.tcl]
read_extracted ties_after
report_corners "after sharing the tie cells, two-corner session"
