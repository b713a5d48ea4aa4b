set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage 6_grt.odb
free_scan_enable

# detailed route
# Detailed routing stops after eight rounds. The first round takes 12 minutes on 12 threads and the
# next ones about nine while tens of thousands of markers are left, and this placement does not
# converge (r18b), so more rounds would hold the run for hours. Whatever is left stands as DRC
# markers.
set drc_report [file join $reports route_drc.rpt]
set route_rounds 8
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds

# antennas
# Violations are counted and not repaired in this pass. Each repair reroutes the changed nets
# globally, one at a time, which ran for over 35 minutes single-threaded on this placement before it
# was stopped, and then reruns the router's first passes.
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
