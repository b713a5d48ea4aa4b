source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# canceller region
# The cancellers are held to a region of the middle band, clear of a strip along the west edge for the
# input stage and the symbol ports, and sized from their synthesized area at the density that the
# floorplan allows them. Its edges lie on the rows and sites, because the legalizer failed on a region
# whose edge cut a row (DPL-0017). The region is inclusive, so repair buffers and glue logic may enter
# it. A few of its cells move more than 240 um in legalization, which stopped the legalizer at its
# default reach, so detailed placement is allowed 1500 um.
set canceller_units {u_xpic_h u_xpic_v}
set canceller_density 0.56
set input_strip 60.0

set core [$block getCoreArea]
set site [expr {round(0.48 * $dbu)}]
set row [expr {round(3.78 * $dbu)}]
set band_bottom [[[$block findInst u_deframe_v.u_buffer.u_macro] getBBox] yMax]
set band_bottom [expr {[$core yMin] + (($band_bottom - [$core yMin] + $row - 1) / $row + 1) * $row}]
set band_top [[[$block findInst u_reasm.u_bank_h2.u_macro] getBBox] yMin]
set band_top [expr {[$core yMin] + (($band_top - [$core yMin]) / $row - 1) * $row}]
set fifo_x [[[$block findInst u_egress.u_fifo_lo.u_macro] getBBox] xMin]
set members {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [lindex [split [$inst getName] .] 0] in $canceller_units} {
        lappend members $inst
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set left [expr {[$core xMin] + round($input_strip * $dbu)}]
set width [expr {$area / $canceller_density / ($band_top - $band_bottom)}]
set right [expr {min($left + round($width), $fifo_x - 120 * $dbu)}]
set right [expr {[$core xMin] + ($right - [$core xMin]) / $site * $site}]
set region [odb::dbRegion_create $block canceller]
odb::dbBox_create $region $left $band_bottom $right $band_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region canceller]
foreach inst $members {
    $group addInst $inst
}
set canceller_fill [expr {$area / (double($right - $left) * ($band_top - $band_bottom))}]
puts [format "canceller region: %d cells, %.0f um2, %.1f%% of the region" [llength $members] \
    [expr {$area / ($dbu * $dbu)}] [expr {100.0 * $canceller_fill}]]

# global placement
# The target is the density of the canceller region with a margin for the timing-driven repair.
set density [expr {[info exists ::env(FLOW_DENSITY)] ? $::env(FLOW_DENSITY) : max(0.66, min(0.9, $canceller_fill + 0.1))}]
global_placement -skip_io -density $density

# scan chains, stitched in placement order
source [file join [file dirname [info script]] scan_stitch.tcl]

# pins
# Pins follow the cells, so they are placed again within their edges once the cells are placed, and
# buffered before the final pass.
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0
buffer_ports -inputs -outputs

# The placer's timing-driven rebuffering stops on the synchronized resets (RSZ-2008), so their trees
# are buffered on the first placement and left alone by the placer.
estimate_parasitics -placement
unset_case_analysis [get_ports test_scan_en]
repair_design
set_case_analysis 0 [get_ports test_scan_en]
set reset_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_reset_*] -filter "direction == output"]]
set_dont_touch $reset_nets
# Buffers that the timing-driven passes would keep belong to no group, and the placer pushes them out
# of the canceller region across the inner H bank row, so they are left to the repair below, after
# which join_regions adds them to the group.
global_placement -density $density -routability_driven -timing_driven -keep_resize_below_overflow 0
unset_dont_touch $reset_nets

# repair
# Functional mode holds the scan enable by case analysis, and repair leaves such a net alone, so the
# case is lifted while repair buffers its tree to every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports test_scan_en]
repair_design
set_case_analysis 0 [get_ports test_scan_en]
repair_timing -setup

# detailed placement
write_db [file join $build 4_place_global.odb]
join_regions
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

# supply of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db [file join $build 4_place.odb]
