source [file join [file dirname [info script]] setup.tcl]
read_stage 4_place.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reports [file join $build reports]
file mkdir $reports

proc area_um2 {box} {
    global dbu
    lassign $box x0 y0 x1 y1
    return [expr {double($x1 - $x0) * ($y1 - $y0) / ($dbu * $dbu)}]
}

proc box_of {object} {
    set box [$object getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    return [expr {$width > 0 && $height > 0 ? [area_um2 [list 0 0 $width $height]] : 0.0}]
}

# cells and macros
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set macro_boxes {}
set cells {}
set cell_area 0.0
set counts [dict create logic 0 buffer 0 tie 0 flop 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_boxes [box_of $inst]
        continue
    }
    set name [$master getName]
    if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
    set area [area_um2 [list 0 0 [$master getWidth] [$master getHeight]]]
    set cell_area [expr {$cell_area + $area}]
    lassign [$inst getLocation] x y
    lappend cells [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}] $area]
    if {[string match sg13g2_buf* $name]} {
        dict incr counts buffer
    } elseif {[string match sg13g2_tie* $name]} {
        dict incr counts tie
    } elseif {[string match sg13g2_*df* $name]} {
        dict incr counts flop
    } else {
        dict incr counts logic
    }
}
set macro_area [tcl::mathop::+ {*}[lmap box $macro_boxes {area_um2 $box}]]
set core_area [area_um2 $core_box]
set die [$block getDieArea]

# regions: the two bank bands and the middle band, whose west half holds the cancellers
set north_bottom [lindex [box_of [$block findInst u_reasm.u_bank_h2.u_macro]] 1]
set south_top [lindex [box_of [$block findInst u_reasm.u_bank_v2.u_macro]] 3]
set middle_x [expr {([lindex $core_box 0] + [lindex $core_box 2]) / 2}]
set regions [dict create \
    north [list [lindex $core_box 0] $north_bottom [lindex $core_box 2] [lindex $core_box 3]] \
    middle_west [list [lindex $core_box 0] $south_top $middle_x $north_bottom] \
    middle_east [list $middle_x $south_top [lindex $core_box 2] $north_bottom] \
    south [list [lindex $core_box 0] [lindex $core_box 1] [lindex $core_box 2] $south_top]]

set file [open [file join $reports place_summary.txt] w]
puts $file [format "die %.2f x %.2f um, core %.2f x %.2f um" [expr {[$die dx] / double($dbu)}] \
    [expr {[$die dy] / double($dbu)}] [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $file [format "cells %d (logic %d, flops %d, buffers %d, ties %d), cell area %.0f um2" \
    [llength $cells] [dict get $counts logic] [dict get $counts flop] [dict get $counts buffer] [dict get $counts tie] $cell_area]
puts $file [format "macros %d, %.0f um2" [llength $macro_boxes] $macro_area]
puts $file [format "utilization %.1f%% (cells over core less macros)" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
foreach name {north middle_west middle_east south} {
    set box [dict get $regions $name]
    set free [area_um2 $box]
    foreach macro $macro_boxes {
        set free [expr {$free - [overlap $box $macro]}]
    }
    set used 0.0
    foreach cell $cells {
        lassign $cell x y area
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set used [expr {$used + $area}]
        }
    }
    puts $file [format "region %-12s %8.0f um2 of cells in %8.0f um2 free, density %.1f%%" $name $used $free \
        [expr {100.0 * $used / $free}]]
}
close $file

# macros
# Each macro must lie in the core, on the 5 nm grid, in R0 or MX, and clear of every other macro.
set file [open [file join $reports macros.txt] w]
set faults 0
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [box_of $inst]
    lassign $box x0 y0 x1 y1
    set problems {}
    if {$x0 < [lindex $core_box 0] || $y0 < [lindex $core_box 1] || $x1 > [lindex $core_box 2] || $y1 > [lindex $core_box 3]} {
        lappend problems "outside the core"
    }
    if {$x0 % 5 != 0 || $y0 % 5 != 0} {
        lappend problems "off the grid"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        lappend problems "orientation"
    }
    foreach {name other} $placed {
        if {[overlap $box $other] > 0} {
            lappend problems "overlaps $name"
        }
    }
    lappend placed [$inst getName] $box
    incr faults [llength $problems]
    puts $file [format "%-32s %-4s %9.3f %9.3f %9.3f %9.3f %s %s" [$inst getName] [$inst getOrient] \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y1 / double($dbu)}] [$inst getPlacementStatus] [join $problems {, }]]
}
puts $file "macro faults: $faults"
close $file

# setup at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 3 > [file join $reports place_setup.txt]
report_checks -path_delay max -group_path_count 200 -format end > [file join $reports place_endpoints.txt]
report_worst_slack -max -digits 3 > [file join $reports place_slack.txt]
report_tns -digits 3 >> [file join $reports place_slack.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.txt]

# congestion
# The estimate stops after 20 rounds of rip-up, which is enough to tell a channel that overflows.
global_route -allow_congestion -congestion_iterations 20 -verbose -congestion_report_file [file join $reports congestion.rpt]

# pictures
save_image -width 1600 [file join $reports place.png]
save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} [file join $reports congestion.png]
