source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# canceller region
# The cancellers are held to a region sized from their synthesized area at the density that the
# floorplan allows them. The region is inclusive, so repair buffers and glue logic may enter it.
# The other units find the north band and the rest of the south band by their connections.
set canceller_units {u_xpic_h u_xpic_v}
set canceller_density 0.56

set core [$block getCoreArea]
set south_top [[[$block findInst u_egress.u_fifo_hi.u_macro] getBBox] yMax]
set buffer_x [[[$block findInst u_deframe_h.u_buffer.u_macro] getBBox] xMin]
set members {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [lindex [split [$inst getName] .] 0] in $canceller_units} {
        lappend members $inst
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
}
set width [expr {$area / $canceller_density / ($south_top - [$core yMin])}]
set right [expr {min([$core xMin] + round($width), $buffer_x - 20 * $dbu)}]
set region [odb::dbRegion_create $block canceller]
odb::dbBox_create $region [$core xMin] [$core yMin] $right $south_top
$region setRegionType INCLUSIVE
set group [odb::dbGroup_create $region canceller]
foreach inst $members {
    $group addInst $inst
}
set canceller_fill [expr {$area / (double($right - [$core xMin]) * ($south_top - [$core yMin]))}]
puts [format "canceller region: %d cells, %.0f um2, %.1f%% of the region" [llength $members] \
    [expr {$area / ($dbu * $dbu)}] [expr {100.0 * $canceller_fill}]]

# global placement
# The target is the density of the densest region, or more where the cancellers outgrow their region,
# since the placer cannot converge below a region's own fill. The margin of 0.15 covers the pin density
# and the timing-driven repair, which diverged at 0.1.
set density [expr {max(0.66, min(0.9, $canceller_fill + 0.15))}]
global_placement -skip_io -density $density

# scan chains, stitched in placement order
source [file join [file dirname [info script]] scan_stitch.tcl]

# pins
# Pins follow the cells, so they are placed again within their edges once the cells are placed, and
# buffered before the final pass.
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0
buffer_ports -inputs -outputs
global_placement -density $density -routability_driven -timing_driven

# repair
# Functional mode holds the scan enable by case analysis, and repair leaves such a net alone, so the
# case is lifted while repair buffers its tree to every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports test_scan_en]
repair_design
set_case_analysis 0 [get_ports test_scan_en]
repair_timing -setup

# detailed placement
join_regions
detailed_placement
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
