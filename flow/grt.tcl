set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage 5_cts.odb
free_scan_enable
estimate_parasitics -placement
report_corners "placed"

# global route
source [file join [file dirname [info script]] routing.tcl]
pin_access
set congestion [file join $reports route_congestion.rpt]
file delete -force $congestion
global_route -congestion_iterations 30 -congestion_report_file $congestion -verbose -allow_congestion

proc overflow_in {report} {
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        foreach {match amount} [regexp -all -inline {overflow:(\d+)} [read $file]] {
            incr overflow $amount
        }
        close $file
    }
    return $overflow
}
# Wire estimate on the global routes with the routing density along each net. The layer values of
# flow/layer_rc.tcl give every micron of a layer one capacitance; on r52 the nets over 90 fF extracted
# within 10% of them for 51% of the nets, and the largest nets of the 20 least-slack paths at 0.81 to
# 0.96, with 60% to 79% of their capacitance in coupling to their neighbours. Each net's estimate is
# therefore scaled to the model of scripts/wire_density.py (fitted on r52, flow/wire_density.json),
# which adds capacitance for the share of each gcell's tracks that other nets use along the net's
# route: 74% of r52's nets over 90 fF within 10% (runs/r54_correlation.rst). Nets that repair makes
# or changes later in a round are estimated with the layer values until the round's full route.
proc estimate_with_density {} {
    global build corners
    set stem [file join $build 6_grt_estimate]
    foreach file [glob -nocomplain ${stem}*] {
        file delete $file
    }
    estimate_parasitics -global_routing -spef_file ${stem}.spef
    grt::write_segments ${stem}_segments.txt
    set pairs {}
    foreach corner $corners {
        set spef ${stem}_$corner.spef
        if {![file exists $spef]} {
            error "route: the estimate wrote no SPEF for corner $corner at $spef"
        }
        lappend pairs $spef [file join $build 6_grt_density_$corner.spef]
    }
    puts [exec python3 scripts/wire_density.py apply ${stem}_segments.txt flow/wire_density.json \
        ${stem}_slow.spef {*}$pairs]
    foreach corner $corners {
        read_spef -corner $corner [file join $build 6_grt_density_$corner.spef]
    }
    foreach file [glob -nocomplain ${stem}*] {
        file delete $file
    }
}
puts "route: global route overflow [overflow_in $congestion]"
write_db [file join $build 6_grt_first.odb]

# timing at global route
estimate_parasitics -global_routing
report_corners "global route, layer values"
estimate_with_density
report_corners "global route"

# repair on global routes
# Nets that go round a bank row through a crossing are longer than placement estimated, so slew,
# capacitance, setup and hold are repaired again on their global routes. On the placement of trial r40 this
# took under three minutes and brought setup from -1.65 to -0.01 ns.
# The Liberty slew limit at the slow corner (2.5 ns) let an sg13g2_nand3_1 drive 170 fF at 2.33 ns
# into a flop whose setup then took 0.75 ns, the one path that setup repair left at -0.56 ns (r47c).
# Repair on the global routes therefore works to 60% of the slew limit. One pass of 50 stopped on
# such a path (r47a), so setup repair gets more passes and then a pass by sizing alone. Removing the
# rebuffer runs, as after the tree, crashes inside the incremental global route
# (grt::GlobalRouter::removeNet). Each round's repair moved the worst path to another unit (r47a to
# r47d), so the round is repeated, up to three times, while setup is negative. Detailed routing
# reads setup worse than the repaired global routes (r55: +0.018 ns repaired, -0.272 ns routed), and
# r62 stopped after one round at -0.347 ns, inside the route gate, with a path that the next round's
# estimate could still repair (an sg13g2_buf_1 slewing 1.47 ns into 0.23 pF).
set repair_target [expr {-0.05 * 7.353}]
leave_switched_clocks_out_of_hold
set congestion [file join $reports route_congestion_repair.rpt]
for {set round 1} {$round <= 3} {incr round} {
    # The router's pin access is taken again after a round's placement changes. Without it the second
    # round's first repair crashed inside the router's pin access (FlexPA, r55, twice).
    if {$round > 1} {
        pin_access
    }
    global_route -start_incremental
    # The macros' read-data outputs extracted up to 1.2 times their global-route load and broke their
    # 64 fF limit by 13 fF (r47), so loads within a fifth of a limit are repaired here.
    repair_design -max_wire_length $max_wire_length -slew_margin 40 -cap_margin 20
    repair_clock_slew
    repair_timing -setup -repair_tns 100 -max_passes 200
    repair_timing -setup -repair_tns 100 -skip_buffering
    repair_timing -hold -hold_margin 0.05 -allow_setup_violations
    join_regions
    detailed_placement -max_displacement {1500 300}
    global_route -end_incremental
    # The incremental route adds a repaired net's new route to its old one. On r50 four nets kept
    # whole runs twice and the estimate counted both: the reassembly's read-select net (net21133) had
    # 2,160 um of global route with 691 um duplicated and a parallel branch beside the rest, and was
    # estimated at 472 fF where sign-off extracted 264 fF from its 1,115 um of detailed route. The
    # round therefore ends with a full global route of every net, which on r50's repaired netlist took
    # 52 s, left no duplicated run and gave that net 238 fF.
    file delete -force $congestion
    global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion
    set overflow [overflow_in $congestion]
    estimate_with_density
    report_corners "global route, repair round $round"
    set repaired_wns [expr {[sta::worst_slack_scene slow max] * 1e9}]
    puts [format "route: repair round %d, overflow %d, setup WNS %.3f ns" $round $overflow $repaired_wns]
    if {$repaired_wns >= 0} {
        break
    }
}
report_corners "global route, repaired"
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -fields {cap slew fanout} \
    > [file join $reports grt_setup.txt]
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 > [file join $reports grt_hold.txt]

# antennas
# Diodes and layer changes go in on the global routes, ahead of detailed routing, because each repair
# after it makes the router start over. The margin keeps the nets 10% under the ratio.
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 10
check_placement -verbose

# fill
# The kit's fill cells hold only supply rails. Placed before detailed routing they stay clean; decap
# cells break M1.b in this kit, so the rows get plain fill only.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
connect_supplies
# The estimate of the database as it is written, with the diodes and the routes after antenna repair,
# kept as 6_grt_density_CORNER.spef for the correlation with sign-off's extraction. On r54 the
# SPEF of the last repair round put net20362 at 1.13 times its extraction, and this one at 1.05.
estimate_with_density
report_corners "global route, with diodes and fill"
write_db [file join $build 6_grt.odb]

# Detailed routing takes most of the run, so it starts only from global routes with no overflow and
# repaired setup within 5% of the clk_core period. FLOW_ROUTE_GATE_NS sets another limit for a run
# that is recorded as routed past the gate.
set wns_limit [expr {[info exists ::env(FLOW_ROUTE_GATE_NS)] ? $::env(FLOW_ROUTE_GATE_NS) : $repair_target}]
if {$overflow > 0 || $repaired_wns < $wns_limit} {
    set message [format "route: overflow %d, repaired setup WNS %.3f ns against %.3f ns, detailed route not started" \
        $overflow $repaired_wns $wns_limit]
    file rename -force [file join $build 6_grt.odb] [file join $build 6_grt_stopped.odb]
    puts $message
    error $message
}
