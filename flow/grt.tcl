set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage 5_cts.odb
free_scan_enable
estimate_parasitics -placement
report_corners "placed"
set placed_wns [expr {[sta::worst_slack_scene slow max] * 1e9}]

# global route
source [file join [file dirname [info script]] routing.tcl]
pin_access
set congestion [file join $reports route_congestion.rpt]
file delete -force $congestion
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose -allow_congestion

# The first full pass routes in detail whatever global routing leaves, and the overflow is recorded.
set overflow 0
if {[file exists $congestion]} {
    set file [open $congestion]
    foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $file]] {
        incr overflow $amount
    }
    close $file
}
puts "route: global route overflow $overflow"
write_db [file join $build 6_grt_first.odb]

# Detailed routing takes most of the run, so it starts only from a placement that can close.
set wns_limit -0.4
if {$placed_wns < $wns_limit} {
    write_db [file join $build 6_grt.odb]
    set message [format "route: placed setup WNS %.3f ns is below %.1f ns, detailed route not started" \
        $placed_wns $wns_limit]
    puts $message
    error $message
}

# timing at global route
# Timing is read here and not repaired. Repair on global-route parasitics ran for over 80 minutes
# single-threaded on this design, and setup reads worse here than after the tree and better again once
# extracted; the last violations are repaired on the routed, extracted database (eco.tcl).
estimate_parasitics -global_routing
report_corners "global route"

# fill
# The kit's fill cells hold only supply rails. Placed before detailed routing they stay clean; decap
# cells break M1.b in this kit, so the rows get plain fill only.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
connect_supplies
write_db [file join $build 6_grt.odb]

