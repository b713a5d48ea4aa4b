# Sign-off times one corner at a time. The ECO stage measures each corner the same way, in a session
# of its own, before and after its change, and takes the hold endpoints to repair from the fast one.
set corners [list $::env(FLOW_ECO_CORNER)]
set corner [lindex $corners 0]
set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage $::env(FLOW_ECO_DB)
free_scan_enable
set spef [file join $build $::env(FLOW_ECO_SPEF)_$corner.spef]
if {![file exists $spef]} {
    error "eco measure: no extraction at $spef"
}
read_spef -corner $corner $spef
report_corners "$::env(FLOW_ECO_DB) on $spef"

# The hold repair of the ECO stage aims this far above zero, as the earlier stages do.
set hold_margin 0.05

# Sign-off leaves antenna diodes out of a pin's fanout, and repair gives a net up to five of them, so
# they are taken off the fanout count here too. On r65 four diodes on one net turned down a change.
proc count_violators {check} {
    global reports corner
    set file [file join $reports eco_violators_$corner.txt]
    report_check_types $check -violators > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set count 0
    foreach line $lines {
        if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s.*VIOLATED} $line -> name limit fanout]} {
            if {[regexp {VIOLATED} $line]} {
                if {$check eq "-max_fanout"} {
                    error "eco measure: unparsed fanout line '$line'"
                }
                incr count
            }
            continue
        }
        if {$check ne "-max_fanout"} {
            incr count
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [[sta::sta_to_db_port [get_ports $name]] getNet]
        } else {
            error "eco measure: no pin or port '$name' of the fanout report"
        }
        set diodes 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_antennanp]} {
                incr diodes
            }
        }
        if {$fanout - $diodes > $limit} {
            incr count
        }
    }
    return $count
}

# register clock pins over 0.18 ns of slew at the slow corner, the flow's stand-in for sign-off's
# 150 ps at the typical corner (isolate_slow_clock_pins in eco.tcl gives its derivation)
proc clock_pins_over {} {
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew ne "" && $slew > 0.18} {
            incr count
        }
    }
    return $count
}

set figures [dict create]
if {$corner eq "slow"} {
    dict set figures "setup WNS slow (ns)" [format %.3f [expr {[sta::worst_slack_scene slow max] * 1e9}]]
    dict set figures "setup TNS slow (ns)" [format %.3f [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
    dict set figures "setup endpoints missed" [sta::endpoint_violation_count max]
    dict set figures "recovery/hold WNS slow (ns)" [format %.3f [expr {[sta::worst_slack_scene slow min] * 1e9}]]
    foreach {check name} {-max_slew "slew pins over" -max_capacitance "capacitance pins over" -max_fanout "fanout pins over"} {
        dict set figures $name [count_violators $check]
    }
    dict set figures "clock pins over 0.18 ns slew" [clock_pins_over]
} else {
    dict set figures "hold WNS fast (ns)" [format %.3f [expr {[sta::worst_slack_scene fast min] * 1e9}]]
    dict set figures "hold TNS fast (ns)" [format %.3f [expr {[sta::total_negative_slack_scene_cmd fast min] * 1e9}]]
    dict set figures "hold endpoints missed" [sta::endpoint_violation_count min]
}

set out [open [file join $reports eco_$::env(FLOW_ECO_TAG)_$corner.txt] w]
dict for {name value} $figures {
    puts $out "$name\t$value"
}
close $out
puts "eco measure $corner: $figures"

# hold endpoints under the margin at this corner, with their slack, for the change session
set out [open [file join $reports eco_$::env(FLOW_ECO_TAG)_${corner}_hold.txt] w]
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin -sort_by_slack]
foreach path $paths {
    puts $out [format "%s\t%.4f" [get_full_name [$path pin]] [expr {[$path slack] * 1e9}]]
}
close $out
puts "eco measure $corner: [llength $paths] hold endpoints under $hold_margin ns"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    > [file join $reports eco_$::env(FLOW_ECO_TAG)_${corner}_hold_paths.txt]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {cap slew fanout} \
    > [file join $reports eco_$::env(FLOW_ECO_TAG)_${corner}_setup_paths.txt]
