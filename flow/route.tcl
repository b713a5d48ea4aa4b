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
# diode beside the gate, and the router then runs again over the changed nets. Rerouted nets can break
# the rule again (two nets on Metal3 in r43 after one round), so this repeats up to three times. The
# diodes need free sites, so the fill comes out for the repair and goes back after it.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
source [file join [file dirname [info script]] routing.tcl]
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "route: $antennas antenna violations before repair round $round"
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

# results
set markers [drc_markers $drc_report]
set antennas [check_antennas -report_file [file join $reports route_antennas.rpt]]
puts "route: $markers DRC markers, $antennas antenna violations"
write_db [file join $build 6_route.odb]

# timing on extracted parasitics
# Each corner is timed on its own SPEF, read the way sign-off reads its parasitics. The extraction
# comes after the database is written, because it drops the router's patches.
source [file join [file dirname [info script]] extracted.tcl]
read_extracted route
report_corners "detailed route, extracted"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {cap slew fanout} \
    > [file join $reports route_setup.txt]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 > [file join $reports route_hold.txt]
