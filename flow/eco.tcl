set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] extracted.tcl]
# The first round starts from the routed database and its extraction by the route stage; a second
# round (flow/backend.mk) starts from the first round's accepted database and its extraction.
set eco_input [expr {[info exists ::env(FLOW_ECO_INPUT)] ? $::env(FLOW_ECO_INPUT) : "6_route.odb"}]
set eco_input_spef [expr {[info exists ::env(FLOW_ECO_INPUT_SPEF)] ? $::env(FLOW_ECO_INPUT_SPEF) : "route"}]
load_stage $eco_input
free_scan_enable
leave_switched_clocks_out_of_hold
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set trial [file join $build 6_eco_trial.odb]
set route_result [file join $reports eco_route.txt]
file delete -force $trial $route_result

# Every net that repair makes or changes here is estimated from its global route with the fitted wire
# values of the other stages, and every other net keeps its extracted parasitics. A placement
# estimate under the SPEF stops repair with EST-0104 (r47). The extraction of the routed database is
# the route stage's, read from its SPEF per corner, since an extraction in this session drops the
# router's patches and the router then stops on the wires left (DRT-1010 on r47). Before any change
# this session reads what sign-off reads (r49: setup -0.108 ns slow, hold -0.026 ns fast), and the
# hold endpoints to repair come from the fast corner's own session.
remove_fillers
source [file join [file dirname [info script]] routing.tcl]
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner $corners {
    set spef [file join $build ${eco_input_spef}_$corner.spef]
    if {![file exists $spef]} {
        error "eco: no extraction of the routed database at $spef"
    }
    read_spef -corner $corner $spef
}

proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

proc figures_file {name} {
    global reports
    set path [file join $reports $name]
    if {![file exists $path]} {
        error "eco: no figures at $path"
    }
    set figures [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign [split $line "\t"] key value
        dict set figures $key $value
    }
    close $channel
    return $figures
}

set before_figures [dict merge [figures_file eco_before_slow.txt] [figures_file eco_before_fast.txt]]
report_corners "before the change, two-corner session (hold at the fast corner is read from its own session)"

# hold endpoints from the fast corner's own session, under the margin
set hold_endpoints {}
set channel [open [file join $reports eco_before_fast_hold.txt]]
foreach line [split [string trim [read $channel]] "\n"] {
    if {$line ne ""} {
        lappend hold_endpoints [split $line "\t"]
    }
}
close $channel
# Data and scan data pins under the margin at the slow corner join the list with their slow-corner
# slack, where the fast corner's list does not hold them already: on r62 the clock fanout step left
# hold at the slow corner at -0.035 ns on the cancellers' coefficient registers, which the fast list
# did not reach. A delay cell chosen for a shortfall at the fast corner gives more at the slow one.
set listed [lmap entry $hold_endpoints {lindex $entry 0}]
set channel [open [file join $reports eco_before_slow_hold.txt]]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] name slack
    if {$line ne "" && [regexp {/(D|SCD)$} $name] && [lsearch -exact $listed $name] < 0} {
        lappend hold_endpoints [list $name $slack]
        puts "eco hold: $name listed from the slow corner at $slack ns"
    }
}
close $channel

# scan inputs
# Sign-off measures hold at the scan inputs from the mean clock arrival, which it finds at each corner
# in a session of its own. This session of two corners does not reproduce it: on r43's routed layout
# it read +0.030 ns at the fast corner where sign-off read -0.032 ns at test_scan_in[0]. The scan
# inputs have 31.5 ns of setup budget in shift and no setup check in the other modes, so the input
# buffer of each becomes a delay cell.
set scan_input_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match test_scan_in* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend scan_input_buffers [$inst getName]
        }
    }
}
set missed [expr {[llength $scan_input_buffers] > 0 || [llength $hold_endpoints] > 0}]
dict for {name value} $before_figures {
    if {([string match *WNS* $name] && $value < 0) || ([string match *over* $name] && $value > 0)} {
        set missed 1
    }
}
if {!$missed} {
    puts "eco: nothing missed, database unchanged"
    exit
}

# delay cells for hold at the fast corner
# Each net with endpoints under the hold margin at the fast corner gets one delay cell ahead of those
# endpoints, chosen by the largest shortfall (fast-corner delay at a light load: dlygate4sd1 0.10 ns,
# dlygate4sd2 0.14 ns, dlygate4sd3 0.27 ns), and only where the endpoints' setup slack covers the
# cell's slow-corner delay (0.35, 0.50, 0.80 ns) with 0.15 ns to spare. Endpoints on macros and ports
# are listed and left to repair.
proc hold_delay_cells {endpoints margin} {
    set groups [dict create]
    foreach entry $endpoints {
        lassign $entry name slack
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco hold: $name is not a cell pin, left"
            continue
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock]} {
            puts "eco hold: $name is a macro pin, left"
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict lappend groups [$net getName] [list $name $slack]
    }
    set choices {{sg13g2_dlygate4sd1_1 0.10 0.35} {sg13g2_dlygate4sd2_1 0.14 0.50} {sg13g2_dlygate4sd3_1 0.27 0.80}}
    set count 0
    set index 0
    dict for {net members} $groups {
        set shortfall 0.0
        set setup 1e9
        set pins {}
        foreach member $members {
            lassign $member name slack
            set shortfall [expr {max($shortfall, $margin - $slack)}]
            set pin [get_pins $name]
            set setup_slack [get_property $pin slack_max]
            if {$setup_slack eq "" || $setup_slack eq "INF"} {
                set setup_slack 1e9
            }
            set setup [expr {min($setup, $setup_slack)}]
            lappend pins $pin
        }
        set chosen ""
        foreach choice $choices {
            lassign $choice cell fast slow
            if {$fast >= $shortfall} {
                set chosen $choice
                break
            }
        }
        if {$chosen eq ""} {
            puts [format "eco hold: net %s short by %.3f ns, more than one delay cell gives; left" $net $shortfall]
            continue
        }
        lassign $chosen cell fast slow
        if {$setup < $slow + 0.15} {
            puts [format "eco hold: net %s short by %.3f ns, setup slack %.3f ns too small for %s; left" \
                $net $shortfall $setup $cell]
            continue
        }
        insert_buffer -buffer_cell $cell -net $net -load_pins $pins -buffer_name eco_hold_$index -net_name eco_hold_net_$index
        puts [format "eco hold: %s on net %s for %d endpoints (short by %.3f ns, setup slack %.3f ns)" \
            $cell $net [llength $pins] $shortfall $setup]
        incr index
        incr count [llength $pins]
    }
    puts "eco hold: $index delay cells for $count endpoints"
}

# clock pins over the slew limit
# The tree builder hung some registers on a branch net among the next level's buffers (r48:
# u_reasm.u_bank_h3.rdata[26], 170 um from its sg13g2_buf_8, 252.4 ps at the typical corner against
# 150 ps). Each register clock pin over 0.18 ns at the slow corner gets a buffer of its own beside
# it, so the long net ends on a buffer input and the register sees a sharp edge. The stand-in was
# 0.20 ns, from the buffers' own tables (1.54 times as slow at the slow corner); on leaf nets whose
# slew is mostly wire the ratio is lower: r62's sign-off extraction read its six failing pins at
# 150.0 to 152.6 ps typical against 0.190 to 0.193 ns slow, and no register clock pin over 0.125 ns
# typical had a ratio under 1.248, so 150 ps typical starts at 0.187 ns slow, and 0.18 ns keeps a
# margin (the same figure in eco_measure.tcl).
proc isolate_slow_clock_pins {} {
    set index 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 0.18} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        set microns [[ord::get_db_block] getDbUnitsPerMicron]
        insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -load_pins $pin \
            -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
            -buffer_name eco_clock_$index -net_name eco_clock_net_$index
        puts [format "eco clock: %s at %.3f ns slow gets its own buffer on %s" [get_full_name $pin] $slew [$net getName]]
        lappend ::isolated_registers [get_cells -of_objects $pin]
        incr index
    }
    puts "eco clock: $index register clock pins given a buffer"
}

# weak drivers of long nets on failing paths
# On r49 the worst setup path (u_reasm.read_bank_stage to side_word) has an sg13g2_nand2_2, the
# largest nand2 of the kit, driving 0.26 pF across the core at 1.27 ns of slew, and the a22oi after it
# takes 1.12 ns. Repair by sizing cannot help there, and its estimate of the net after a change read
# 0.19 ns better than the extraction (r49 trials). So each driver on a slow-corner path under the
# margin whose output slews over 0.6 ns and whose net spans more than 300 um takes the next size, or,
# at the largest size, an sg13g2_buf_8 beside it that drives the net. Paths are read here before any
# change, on the route stage's extraction.
proc strengthen_long_drivers {margin} {
    global driver_resizes
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set changes [dict create]
    foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
            if {![sta::Pin_is_driver $pin]} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew eq "" || $slew <= 0.6} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
                continue
            }
            set net [$iterm getNet]
            set box [$net getTermBBox]
            set span [expr {double([$box dx] + [$box dy]) / $microns}]
            if {$span <= 300} {
                continue
            }
            dict set changes [[$iterm getInst] getName] [list [$net getName] $slew $span]
        }
    }
    # Drivers of nets with a pin over its slew limit take the same change, whatever their slack. On
    # r52 the global-route repair left wire9119, an sg13g2_buf_4, driving 634 um to the address pin
    # A_ADDR[0] of bank v3 (294 fF extracted): 0.78 ns at the slow corner against the macro's 0.595 ns,
    # and sign-off's electrical check failed on that one pin in every mode and corner.
    set file [file join $::reports eco_slew_violators.txt]
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    foreach line $lines {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            puts "eco drivers: $name over its slew limit is not a cell pin, left"
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
            set iterm [sta::sta_to_db_pin $driver]
            if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
                puts "eco drivers: $name over its slew limit is driven by a macro or port, left"
                continue
            }
            set net [$iterm getNet]
            set box [$net getTermBBox]
            set span [expr {double([$box dx] + [$box dy]) / $microns}]
            puts [format "eco drivers: %s over its slew limit (%.2f ns), driver %s" $name \
                [get_property $pin slew_max] [[$iterm getInst] getName]]
            dict set changes [[$iterm getInst] getName] [list [$net getName] [get_property $driver slew_max] $span]
        }
    }
    set index 0
    dict for {name entry} $changes {
        lassign $entry net slew span
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        set stronger ""
        if {[regexp {^(.*)_(\d+)$} $master -> base drive]} {
            foreach size {2 4 8 16} {
                if {$size > $drive && [get_lib_cells -quiet */${base}_$size] ne ""} {
                    set stronger ${base}_$size
                    break
                }
            }
        }
        if {$stronger ne ""} {
            lappend driver_resizes [list $name $master $stronger $slew $span]
        } else {
            lassign [$inst getLocation] x y
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net \
                -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
                -buffer_name eco_drive_$index -net_name eco_drive_net_$index
            puts [format "eco drivers: %s %s gets a buffer on %s (%.2f ns, net %.0f um)" $name $master $net $slew $span]
            incr index
        }
    }
    puts "eco drivers: [dict size $changes] drivers to strengthen, $index of them by a buffer"
}

# macro outputs over their capacitance limit
# A macro output drives its net itself, so neither sizing nor the driver change above reaches it. On
# r55 u_reasm.u_bank_v1.u_macro/A_DOUT[23] drove 225 um to its read register, extracted at 69.3 fF at
# the slow corner against the macro's 64 fF, and sign-off's electrical check failed on that pin. Each
# macro output pin over its limit at the slow corner gets an sg13g2_buf_4 beside it that drives the
# net, so the macro sees one input pin and a short wire.
proc buffer_macro_outputs {} {
    set file [file join $::reports eco_capacitance_violators.txt]
    report_check_types -max_capacitance -violators > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set microns [[ord::get_db_block] getDbUnitsPerMicron]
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
        if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
            continue
        }
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $microns}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $microns}]
        set net [$iterm getNet]
        set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [$net getName] -load_pins $loads -location [list $x $y] \
            -buffer_name eco_macro_$index -net_name eco_macro_net_$index
        puts [format "eco macro: %s over its capacitance limit gets a buffer beside it on %s" $name [$net getName]]
        incr index
    }
    puts "eco macro: $index macro outputs given a buffer"
}

# input ports over the slew limit
# An input port that case analysis holds in every mode (test_mode) drives its loads without a buffer,
# since repair leaves constant nets alone; on r62 test_mode reached 38 pins across the core from the
# port, at 2.9 ns of slew against 2.51 ns at the slow corner on 6 of them, and 14 once the change had
# rerouted it. Each port net with a load over its slew limit gets an sg13g2_buf_8 at the port that
# drives every load.
proc buffer_slow_ports {} {
    set file [file join $::reports eco_port_slew_violators.txt]
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set block [ord::get_db_block]
    set microns [$block getDbUnitsPerMicron]
    set nets [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [$net getFirstOutput] ne "NULL"} {
            continue
        }
        dict set nets [$net getName] $net
    }
    set index 0
    dict for {name net} $nets {
        set bterm [lindex [$net getBTerms] 0]
        if {[$bterm getIoType] ne "INPUT"} {
            continue
        }
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set core [$block getCoreArea]
        set margin [expr {8 * $microns}]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - $margin) / double($microns)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - $margin) / double($microns)}]
        set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $loads -location [list $x $y] \
            -buffer_name eco_port_$index -net_name eco_port_net_$index
        puts [format "eco ports: %s drives %d loads over the slew limit's reach, now through a buffer at the port" \
            [$bterm getName] [llength $loads]]
        incr index
    }
    puts "eco ports: $index input ports given a buffer"
}

# gate pins still in violation after the diode rounds, each behind a buffer at its cell
proc buffer_antenna_pins {report} {
    set block [ord::get_db_block]
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    set current ""
    foreach line $lines {
        if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
            set current $name
        } elseif {[regexp {VIOLATED} $line] && $current ne "" && [lsearch -exact $pins $current] < 0} {
            lappend pins $current
        }
    }
    if {[llength $pins] == 0} {
        error "eco: no violating pin read from $report"
    }
    global_route -start_incremental
    set before [net_pins]
    check_placement -verbose
    set microns [$block getDbUnitsPerMicron]
    set index 0
    foreach name $pins {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "eco: no pin $name of the antenna report"
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [[$iterm getInst] getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] -load_pins $pin \
            -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
            -buffer_name eco_antenna_$index -net_name eco_antenna_net_$index
        puts "eco: $name behind a buffer of its own"
        incr index
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_antenna_* [$inst getName]]} {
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
    dict for {name pins_now} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins_now} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -allow_congestion
}

# The resizes of strengthen_long_drivers, made after every insert_buffer of the change: an insert_buffer
# after a replace_cell in this session stops with EST-0104 (r52: the third driver's buffer, after two
# nand2 resizes, rejected the whole change; in sessions on r52's routed database a buffer inserted
# before the resizes, and one inserted after repair_timing, went in).
proc apply_driver_resizes {} {
    global driver_resizes
    foreach entry $driver_resizes {
        lassign $entry name master stronger slew span
        replace_cell [get_cells $name] $stronger
        puts [format "eco drivers: %s %s -> %s (%.2f ns, net %.0f um)" $name $master $stronger $slew $span]
    }
}

# change
# The clock-pin buffers first, then setup at the slow corner, then the hold delay cells. The placed cells
# that the change does not touch are locked while the new and resized ones are legalized, so that only
# those move and few nets are routed again (r48's ECO moved cells on 1,171 nets). A tool error in the
# change or its routing rejects the change as a worse table does.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
# insert_buffer legalizes its cell through the detailed placer, which crashes (signal 8) until a
# placement check has set up its grid
check_placement -verbose
if {[catch {
    set before [net_pins]
    set driver_resizes {}
    set isolated_registers {}
    strengthen_long_drivers 0.05
    isolate_slow_clock_pins
    buffer_macro_outputs
    buffer_slow_ports
    apply_driver_resizes
    # Setup is repaired by sizing alone. Nets that repair makes are timed on global-route estimates,
    # which on r49 read the reassembly read select 0.17 ns better than their extraction: a buffer that
    # repair_design put on its fanout net took it from -0.108 to -0.168 ns. Resized cells keep their
    # routed nets. Sign-off finds no slew, capacitance or fanout pin over its limit, so repair_design
    # has nothing to do here.
    repair_timing -setup -repair_tns 100 -max_passes 50 -skip_buffering -skip_gate_cloning
    # A register whose clock pin got a buffer above captures later by that buffer's delay, and its data
    # and scan data pins lose as much hold slack, which the fast corner's list, read before the change,
    # does not show (r52: u_egress.a_din[58] SCD from over 0.05 ns to +0.009 ns, so the change read
    # worse on fast hold and was rejected). Each such pin is listed as short by 0.10 ns, the fast delay
    # of the smallest delay cell, and takes that cell where its setup slack covers it; the fast
    # corner's session after the change shows whether that covered the buffer.
    foreach cell $isolated_registers {
        foreach data_pin [get_pins -of_objects $cell -filter "direction==input"] {
            if {[lsearch -exact {D SCD} [get_property $data_pin lib_pin_name]] >= 0} {
                lappend hold_endpoints [list [get_full_name $data_pin] -0.05]
                puts "eco hold: [get_full_name $data_pin] listed, its clock pin has a buffer of its own"
            }
        }
    }
    hold_delay_cells $hold_endpoints 0.05
    # The cell swap comes after repair, which otherwise stops with EST-0104 on the swapped nets (r47).
    foreach name $scan_input_buffers {
        replace_cell [get_cells $name] sg13g2_dlygate4sd3_1
    }
    puts "eco: [llength $scan_input_buffers] scan input buffers made delay cells"
    join_regions
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "eco: [llength $locked] unchanged cells locked, [expr {[llength [$block getInsts]] - [dict size $masters]}] new cells"
    detailed_placement -max_displacement {500 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    connect_supplies

    # The router keeps the old wire of a net whose pins moved, so every net whose pins changed loses its
    # wires and is routed again.
    set touched 0
    dict for {name pins} [net_pins] {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "eco: $touched nets routed again"
    # As in the global-route stage, congestion is allowed here (GRT-0116 on r47), and the change is kept
    # only when the detailed router leaves no marker.
    global_route -end_incremental -allow_congestion -congestion_report_file [file join $reports eco_congestion.rpt]
    # Antennas are repaired after the detailed router, as in the route stage. Diodes placed on the
    # global routes here joined nets whose detailed wires were kept, and the router then stopped with
    # DRT-0206 (checkConnectivity) on r48.
    filler_placement $fillers
    check_placement -verbose
    connect_supplies

    set drc_report [file join $reports eco_drc.rpt]
    set route_rounds 16
    detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds
    # On r65 the diodes that three rounds put beside one scan data pin joined its net above a Metal2
    # run of 258 um that fed only that pin (ratio 227), and neither jumper insertion nor routing the net
    # afresh changed the run. A fourth round therefore puts an sg13g2_buf_8, whose input has 3.2 times
    # the gate area of a scan flop's data pin, in front of each pin still in violation, and a fifth
    # round places diodes again.
    for {set round 1} {$round <= 5} {incr round} {
        set antenna_report [file join $reports eco_antennas_round$round.rpt]
        set antennas [check_antennas -report_file $antenna_report]
        puts "eco: $antennas antenna violations before repair round $round"
        if {$antennas == 0} {
            break
        }
        remove_fillers
        if {$round != 4} {
            repair_antennas sg13g2_antennanp -ratio_margin 10 -diode_only
        } else {
            buffer_antenna_pins $antenna_report
        }
        filler_placement $fillers
        check_placement -verbose
        connect_supplies
        detailed_route -output_drc $drc_report -verbose 1 -droute_end_iter $route_rounds
    }
    set markers [drc_markers $drc_report]
    set antennas [check_antennas -report_file [file join $reports eco_antennas.rpt]]
    write_db $trial
} message]} {
    puts "eco: change rejected ($message), routed database kept"
    file delete -force $trial
    exit
}

# The trial database's own extraction, per corner, for the measuring sessions after this one.
set channel [open $route_result w]
puts $channel "DRC markers\t$markers"
puts $channel "antenna nets\t$antennas"
close $channel
read_extracted eco_after
report_corners "after the change, two-corner session"
