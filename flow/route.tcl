set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage 6_grt.odb
free_scan_enable

# detailed route
# Detailed routing stops after eight rounds. On the placements that sent nets across the macros
# (r18b, r20) the first round took 12 minutes on 12 threads and the next ones about nine, and the
# markers did not converge, so more rounds would hold the run for hours. Whatever is left stands as
# DRC markers.
set drc_report [file join $reports route_drc.rpt]
set route_rounds 8
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds

# antennas
# Nets over the kit's antenna ratio get a diode beside the gate, found on the detailed routes, and the
# router then runs again over the changed nets. The diodes need free sites, so the fill comes out for
# the repair and goes back after it. The margin keeps the repaired nets 10% under the ratio.
set antennas [check_antennas]
puts "route: $antennas antenna violations after the first routing"
if {$antennas > 0} {
    set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    remove_fillers
    source [file join [file dirname [info script]] routing.tcl]
    repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
    filler_placement $fillers
    check_placement -verbose
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds
}

# results
set markers [drc_markers $drc_report]
set antennas [check_antennas -report_file [file join $reports route_antennas.rpt]]
puts "route: $markers DRC markers, $antennas antenna violations"
write_db [file join $build 6_route.odb]

# timing on extracted parasitics
# The extraction comes after the database is written, because it drops the router's patches.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_corners "detailed route, extracted"
