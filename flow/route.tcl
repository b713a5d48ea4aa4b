set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage 6_grt.odb
free_scan_enable

# detailed route
# The router stops after sixteen rounds. With nets across the macros (r18b, r20, r28) the markers did
# not converge and each round took up to nine minutes, so whatever is left then stands as DRC markers.
set drc_report [file join $reports route_drc.rpt]
set route_rounds 16
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds

# antennas
# Antennas are repaired on the global routes. A net still over the ratio after detailed routing gets a
# diode beside the gate, and the router then runs again over the changed nets. The diodes need free
# sites, so the fill comes out for the repair and goes back after it.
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
