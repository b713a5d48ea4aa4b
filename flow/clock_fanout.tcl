# Clock fanout: the first step of the ECO stage, on the routed database.
# The kit's fanout limit of 8 holds on clock nets too, and the tree stage can leave a root over it
# (below). The change is routed and extracted here, and the ECO stage measures and repairs timing
# on the result, so that the hold and setup that the change moves are in the ECO stage's lists: made
# inside the ECO stage's change (two trials on r62), the change moved the cancellers' coefficient
# registers against their tap registers by 0.1 to 0.2 ns, which the ECO stage's hold list, read
# before the change, did not hold, and the change missed hold at the slow corner by 0.07 ns.
# Writes 6_route_fanout.odb and its extraction route_fanout_CORNER.spef; with nothing over the limit,
# copies of 6_route.odb and its extraction.
set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] extracted.tcl]
load_stage 6_route.odb
set block [ord::get_db_block]
set output [file join $build 6_route_fanout.odb]
file delete -force $output

# clock buffers over the fanout limit
# The kit's fanout limit of 8 holds on clock nets too. With 300 um between buffers the tree builder
# puts no buffer at the short branches of a small H-tree, so on r62 the root buffers of five gated
# nets (both cancellers' coefficient clocks and three more) drove 16 to 32 leaf buffers each. Each
# clock buffer over the limit is copied beside itself on its own input net until every copy drives at
# most eight loads, its loads taken in order of x and split into groups. No stage is added, so the
# registers below keep their place in the tree.
proc split_clock_fanout {} {
    set file [file join $::reports eco_fanout_violators.txt]
    report_check_types -max_fanout -violators > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set block [ord::get_db_block]
    set index 0
    foreach line $lines {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || ![regexp {^(clkbuf|delaybuf)} [[$iterm getInst] getName]]} {
            continue
        }
        set buffer [$iterm getInst]
        set net [$iterm getNet]
        set input [[$buffer findITerm A] getNet]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lassign [$load getAvgXY] ok x y
                lappend loads [list $x $y $load]
            }
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + 7) / 8}]
        lassign [$buffer getLocation] bx by
        for {set group 1} {$group < $groups} {incr group} {
            set first [expr {$group * [llength $loads] / $groups}]
            set last [expr {($group + 1) * [llength $loads] / $groups - 1}]
            set copy [odb::dbInst_create $block [$buffer getMaster] eco_clock_copy_$index]
            set copy_net [odb::dbNet_create $block eco_clock_copy_net_$index]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect $input
            [$copy findITerm X] connect $copy_net
            foreach member [lrange $loads $first $last] {
                set load [lindex $member 2]
                $load disconnect
                $load connect $copy_net
            }
            $copy setLocation $bx $by
            $copy setPlacementStatus PLACED
            incr index
        }
        puts [format "eco clock fanout: %s drove %d loads, now %d buffers in parallel" $name [llength $loads] $groups]
    }
    puts "eco clock fanout: $index buffer copies added"
}


set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set touched_nets {}
foreach net [$block getNets] {
    set touched([$net getName]) [llength [$net getITerms]]
}
# The incremental router routes only the nets whose connections change after it starts, so it starts
# before the copies are made. Started after them, it left two copies' nets with neither guides nor
# wires (r65).
remove_fillers
source [file join [file dirname [info script]] routing.tcl]
global_route -start_incremental
split_clock_fanout
set changed {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![info exists touched($name)] || $touched($name) != [llength [$net getITerms]]} {
        lappend changed $net
    }
}
if {[llength $changed] == 0} {
    puts "clock fanout: nothing over the limit, routed database copied"
    file copy -force [file join $build 6_route.odb] $output
    foreach corner {slow fast nominal} {
        file copy -force [file join $build route_$corner.spef] [file join $build route_fanout_$corner.spef]
    }
    exit
}
join_regions
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement -max_displacement {500 100}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
connect_supplies
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "clock fanout: [llength $changed] nets routed again"
global_route -end_incremental -allow_congestion -congestion_report_file [file join $reports clock_fanout_congestion.rpt]
filler_placement $fillers
check_placement -verbose
connect_supplies
set drc_report [file join $reports clock_fanout_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 16
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "clock fanout: $antennas antenna violations before repair round $round"
    if {$antennas == 0} {
        break
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
    filler_placement $fillers
    check_placement -verbose
    connect_supplies
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter 16
}
set markers [drc_markers $drc_report]
if {$markers > 0} {
    error "clock fanout: $markers DRC markers after routing the change"
}

# unrouted nets
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    error "clock fanout: [llength $unrouted] nets without wires, first [lindex $unrouted 0]"
}
write_db $output
read_extracted route_fanout
report_corners "after the clock fanout change"
