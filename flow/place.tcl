source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# global placement
# The cancellers are placed by their connections like every other unit. A region for them made the
# placer push every buffer that is not a member out across the inner H bank row, and the legalizer
# then failed inside it (DPL-0017). The target density leaves room for the timing-driven repair.
set density 0.66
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
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_scan_en]
set reset_nets [get_nets -of_objects [get_pins -of_objects [get_cells {u_reset_* u_release_*}] -filter "direction == output"]]
set_dont_touch $reset_nets
# Buffers are left to the repair below, which sizes the trees better than the placer's own passes.
global_placement -density $density -routability_driven -timing_driven -keep_resize_below_overflow 0
unset_dont_touch $reset_nets

# repair
# Functional mode holds the scan enable by case analysis, and repair leaves such a net alone, so the
# case is lifted while repair buffers its tree to every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports test_scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_scan_en]
repair_timing -setup

# detailed placement
write_db [file join $build 4_place_global.odb]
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
