# grid sizes in um
set rail_width 0.44
set macro_strap_width 2.0
set macro_strap_spacing 2.0
set macro_strap_pitch 20.0
set vertical_strap_width 5.0
set vertical_strap_spacing 5.0
set vertical_strap_pitch 80.0
set horizontal_strap_width 5.0
set horizontal_strap_spacing 5.0
set horizontal_strap_pitch 80.0
set tap_length 20.0

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and top straps over the whole core
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $vertical_strap_width -spacing $vertical_strap_spacing \
    -pitch $vertical_strap_pitch -offset [expr {$vertical_strap_pitch / 4}]
# The TopMetal2 pitch is stretched a little, so that the outermost pairs lie 2 um inside the north and
# south core edges where the taps are.
set core [$block getCoreArea]
set pair [expr {2 * $horizontal_strap_width + $horizontal_strap_spacing}]
set span [expr {[$core dy] / double($dbu) - 4.0 - $pair}]
set pitch [expr {round(100 * $span / floor($span / $horizontal_strap_pitch)) / 100.0}]
add_pdn_stripe -grid core -layer TopMetal2 -width $horizontal_strap_width -spacing $horizontal_strap_spacing \
    -pitch $pitch -offset 2.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Metal5 across the macro supply pins
# The offsets keep every VDD strap clear of the gap between the periphery and array supply pins, in
# both orientations, so that no strap ends up half on a pin.
foreach {cells offset} [list [lrange $macros 0 1] 6.0 [lindex $macros 2] 14.0] {
    set grid [lindex $cells 0]
    define_pdn_grid -name $grid -macro -cells $cells -grid_over_boundary -halo {0 0 0 0}
    add_pdn_stripe -grid $grid -layer Metal5 -width $macro_strap_width -spacing $macro_strap_spacing \
        -pitch $macro_strap_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {Metal4 Metal5}
    add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen

# supply taps
# Each net gets three pins on its TopMetal2 strap nearest the north edge and two on the one nearest
# the south edge, where the core ring of the chip feeds it.
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $top_layer && [$box getDX] > [$box getDY]} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    set term [odb::dbBTerm_create $net $name]
    $term setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $term setIoType INOUT
    foreach {strap fractions} [list [lindex $straps end] {0.1667 0.5 0.8333} [lindex $straps 0] {0.25 0.75}] {
        lassign $strap y0 y1
        foreach fraction $fractions {
            set grid [expr {$dbu / 100}]
            set x_center [expr {[$die xMin] + round($fraction * $die_width / $grid) * $grid}]
            set half [expr {round($tap_length * $dbu / 2)}]
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $top_layer [expr {$x_center - $half}] $y0 [expr {$x_center + $half}] $y1
            $pin setPlacementStatus FIRM
            puts [format "tap %s TopMetal2 %.3f %.3f" $name [expr {$x_center / double($dbu)}] \
                [expr {($y0 + $y1) / 2.0 / $dbu}]]
        }
    }
}

write_db [file join $build 3_pdn.odb]
