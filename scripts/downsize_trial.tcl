set step $::env(DOWNSIZE_STEP)
set build $::env(FLOW_BUILD)
set reports [file join $build reports]
set resize_list [file join $reports downsize_list.txt]
set database 6_ties.odb
set spef_prefix ties_after

proc write_figures {path before after} {
    set channel [open $path w]
    dict for {name value} $before {
        puts $channel "$name\t$value\t[dict get $after $name]"
    }
    close $channel
}

proc read_figures {path} {
    if {![file exists $path]} {
        error "downsize: no figures at $path"
    }
    set figures [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        lassign [split $line "\t"] name before after
        dict set figures $name [list $before $after]
    }
    close $channel
    return $figures
}

proc read_resizes {} {
    global resize_list
    set resizes {}
    set channel [open $resize_list]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line ne ""} {
            lappend resizes $line
        }
    }
    close $channel
    return $resizes
}

# The ECO stage's rule: slack figures are better larger, counts better smaller, a worst slack may
# lose up to 10 ps on the same side of zero, and totals and counts of misses may not grow.
proc worse_figures {before after} {
    set worse {}
    dict for {name value} $before {
        set new [dict get $after $name]
        if {[regexp {WNS|TNS} $name]} {
            set tolerance [expr {[string match *WNS* $name] && ($value < 0) == ($new < 0) ? 0.010 : 0.0}]
            if {$new < $value - $tolerance} {
                lappend worse $name
            }
        } elseif {$new > $value} {
            lappend worse $name
        }
    }
    return $worse
}

# table
if {$step eq "table"} {
    set timing [dict merge [read_figures [file join $reports downsize_slow.txt]] \
        [read_figures [file join $reports downsize_fast.txt]]]
    set area [read_figures [file join $reports downsize_area.txt]]
    set power [read_figures [file join $reports downsize_typical.txt]]

    set changes [dict create]
    foreach entry [read_resizes] {
        lassign $entry name from to
        dict incr changes "$from -> $to"
    }
    puts "cells resized: [llength [read_resizes]]"
    foreach {change count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $changes] 0 19] {
        puts [format "  %-40s %6d" $change $count]
    }

    puts [format "%-34s %14s %14s" figure before after]
    foreach figures [list $area $timing $power] {
        dict for {name values} $figures {
            lassign $values before after
            puts [format "%-34s %14s %14s" $name $before $after]
        }
    }
    set before [dict map {name values} $timing {lindex $values 0}]
    set after [dict map {name values} $timing {lindex $values 1}]
    set worse [worse_figures $before $after]
    if {[llength $worse] == 0} {
        puts "downsize: no timing or violator figure worse, the ECO stage's rule accepts the table"
    } else {
        puts "downsize: worse on [join $worse {, }], the ECO stage's rule rejects the table"
    }
    lassign [dict get $area "utilization (%)"] utilization_before utilization_after
    puts [format "downsize: utilization %.2f%% after the change, %s the band of 56 +-1%%" $utilization_after \
        [expr {abs($utilization_after - 56.0) <= 1.0 ? "inside" : "outside"}]]
    exit
}

# typical power
# Default activity on both sides of the change, so the figure compares the two netlists and is not
# the workload power.
if {$step eq "typical"} {
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
    foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
        read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
    }
    read_db [file join $build $database]
    read_spef [file join $build ${spef_prefix}_nominal.spef]
    set ::clock_tree_built 1
    read_sdc constraints/func.sdc

    proc power_figures {} {
        global reports
        set file [file join $reports downsize_power.txt]
        report_power -digits 6 > $file
        set channel [open $file]
        set text [read $channel]
        close $channel
        if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $text -> internal switching leakage total]} {
            error "downsize: no total in report_power"
        }
        set figures [dict create]
        dict set figures "internal power typ (mW)" [format %.3f [expr {$internal * 1e3}]]
        dict set figures "switching power typ (mW)" [format %.3f [expr {$switching * 1e3}]]
        dict set figures "leakage power typ (uW)" [format %.3f [expr {$leakage * 1e6}]]
        dict set figures "total power typ (mW)" [format %.3f [expr {$total * 1e3}]]
        return $figures
    }

    set before [power_figures]
    foreach entry [read_resizes] {
        lassign $entry name from to
        replace_cell [get_cells $name] $to
    }
    set after [power_figures]
    write_figures [file join $reports downsize_typical.txt] $before $after
    puts "downsize typical: $before -> $after"
    exit
}

# sessions on the slow and fast extraction
# Each timing corner is measured alone before and after the change, as the ECO stage measures it. The
# change itself is made in a session of both corners, as in the ECO stage.
if {$step eq "change"} {
    set corners {slow fast}
} else {
    set corners [list $step]
}
set ::clock_tree_built 1
source flow/backend_setup.tcl
load_stage $database
free_scan_enable
if {$step eq "change"} {
    leave_switched_clocks_out_of_hold
}
foreach corner $corners {
    read_spef -corner $corner [file join $build ${spef_prefix}_$corner.spef]
}
report_corners "$database on ${spef_prefix}_*.spef"

proc count_violators {check} {
    global reports
    set file [file join $reports downsize_violators.txt]
    report_check_types $check -violators > $file
    set channel [open $file]
    set count [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    return $count
}

proc timing_figures {} {
    global corners
    set figures [dict create]
    if {"slow" in $corners} {
        dict set figures "setup WNS slow (ns)" [format %.3f [expr {[sta::worst_slack_scene slow max] * 1e9}]]
        dict set figures "setup TNS slow (ns)" [format %.3f [expr {[sta::total_negative_slack_scene_cmd slow max] * 1e9}]]
        dict set figures "setup endpoints missed" [sta::endpoint_violation_count max]
        dict set figures "recovery/hold WNS slow (ns)" [format %.3f [expr {[sta::worst_slack_scene slow min] * 1e9}]]
        foreach {check name} {-max_slew "slew pins over" -max_capacitance "capacitance pins over" -max_fanout "fanout pins over"} {
            dict set figures $name [count_violators $check]
        }
        set count 0
        foreach pin [all_registers -clock_pins] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > 0.20} {
                incr count
            }
        }
        dict set figures "clock pins over 0.20 ns slew" $count
    }
    if {"fast" in $corners} {
        dict set figures "hold WNS fast (ns)" [format %.3f [expr {[sta::worst_slack_scene fast min] * 1e9}]]
        dict set figures "hold TNS fast (ns)" [format %.3f [expr {[sta::total_negative_slack_scene_cmd fast min] * 1e9}]]
        dict set figures "hold endpoints missed" [sta::endpoint_violation_count min]
    }
    return $figures
}

if {$step ne "change"} {
    set before [timing_figures]
    foreach entry [read_resizes] {
        lassign $entry name from to
        replace_cell [get_cells $name] $to
    }
    set after [timing_figures]
    write_figures [file join $reports downsize_$step.txt] $before $after
    report_checks -path_delay [expr {$step eq "slow" ? "max" : "min"}] -group_path_count 10 -endpoint_path_count 1 \
        -fields {cap slew} > [file join $reports downsize_${step}_paths.txt]
    puts "downsize $step: $before -> $after"
    exit
}

# area as scripts/check_utilization.tcl counts it
proc cell_area {} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {decap|fill} [$master getName]]} {
            set cells [expr {$cells + $area}]
        }
    }
    set core [$block getCoreArea]
    set free [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macros}]
    return [list $cells [expr {100.0 * $cells / $free}]]
}

# next smaller size of each master
# Only a smaller cell of the same family with the same pins and function, smaller in area and not on
# the dont_use list, is a target. Flops never are, because their clock pin excludes them below.
set smaller [dict create]
foreach lib_cell [get_lib_cells */sg13g2_*] {
    set name [get_name $lib_cell]
    if {![regexp {^(.*)_(\d+)$} $name -> family drive] || [regexp {fill|decap|dlygate|antenna|tie} $family]} {
        continue
    }
    foreach size {8 4 2 1} {
        set target [lindex [get_lib_cells -quiet */${family}_$size] 0]
        if {$size >= $drive || $target eq "" || [get_property $target dont_use]} {
            continue
        }
        if {[sta::equiv_cells $lib_cell $target] && [get_property $target area] < [get_property $lib_cell area]} {
            dict set smaller $name [get_name $target]
        }
        break
    }
}
puts "downsize: targets [dict get $smaller sg13g2_buf_8] for sg13g2_buf_8 and [dict size $smaller] masters in all"

# candidates
# The setup margin keeps every resized cell off the paths that the ECO stage repaired. Hold is read on
# the cell's own pins and on the drivers of its inputs, which speed up when the input capacitance
# falls. Both corners are loaded, so slack_min covers the slow corner's hold too.
set setup_margin [expr {[info exists ::env(DOWNSIZE_MARGIN)] ? $::env(DOWNSIZE_MARGIN) : 0.3}]
set hold_margin 0.05
# One size down about doubles the slew on a cell's output net, and the macro inputs allow 0.595 ns at
# the slow corner, so a cell whose net slews more than half of that at any pin is left rather than
# found by the batch check.
set slew_bound 0.3
set candidates {}
set skipped [dict create]
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![dict exists $smaller $master]} {
        continue
    }
    if {[string match eco_clock_* $name]} {
        dict incr skipped "clock pin buffer"
        continue
    }
    set pins [get_pins -of_objects $cell]
    set reason ""
    set setup 1e9
    foreach pin $pins {
        if {[sta::is_clock $pin]} {
            set reason "clock network"
            break
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            set setup [expr {min($setup, $slack)}]
        }
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack ne "INF" && $slack < $hold_margin} {
            set reason "hold on own pins"
        }
    }
    if {$reason eq "" && $setup <= $setup_margin} {
        set reason "setup margin"
    }
    if {$reason eq ""} {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $slew_bound} {
                set reason "output slew"
            }
        }
    }
    if {$reason eq ""} {
        foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
            foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
                set slack [get_property $driver slack_min]
                if {$slack ne "" && $slack ne "INF" && $slack < $hold_margin} {
                    set reason "hold at the input driver"
                }
            }
        }
    }
    if {$reason ne ""} {
        dict incr skipped $reason
        continue
    }
    lappend candidates [list $name $master [dict get $smaller $master] $setup]
}
set candidates [lsort -real -decreasing -index 3 $candidates]
puts "downsize: [llength $candidates] candidates above $setup_margin ns of setup slack; left out: $skipped"

# forced resizes
# DOWNSIZE_FORCE names cells that go first as a batch of their own, whatever their slack, so that the
# check below can be seen to revert a resize on a critical path.
set forced {}
if {[info exists ::env(DOWNSIZE_FORCE)]} {
    foreach name $::env(DOWNSIZE_FORCE) {
        set master [get_property [get_cells $name] ref_name]
        set slack [get_property [get_pins -of_objects [get_cells $name] -filter "direction == output"] slack_max]
        lappend forced [list $name $master [dict get $smaller $master] $slack]
        puts [format "downsize: %s %s forced at %.3f ns of setup slack" $name $master $slack]
    }
}

# resize and re-time
# A batch that makes a figure worse than before the first resize, by the ECO stage's rule, is
# reverted and tried again in halves, down to single cells.
set before [timing_figures]
lassign [cell_area] area_before utilization_before
puts "downsize before: $before"
set kept {}
set rejected {}

proc try_batch {batch label} {
    global before kept rejected
    foreach entry $batch {
        lassign $entry name from to
        replace_cell [get_cells $name] $to
    }
    set figures [timing_figures]
    set worse [worse_figures $before $figures]
    if {[llength $worse] == 0} {
        lappend kept {*}$batch
        return
    }
    foreach entry $batch {
        lassign $entry name from to
        replace_cell [get_cells $name] $from
    }
    if {[llength $batch] == 1} {
        lassign [lindex $batch 0] name from to slack
        set changes [lmap figure $worse {format "%s %s" $figure [dict get $figures $figure]}]
        puts [format "downsize: %s %s -> %s reverted (%.3f ns setup slack before; worse: %s)" \
            $name $from $to $slack [join $changes {, }]]
        lappend rejected [lindex $batch 0]
        return
    }
    puts "downsize: $label of [llength $batch] cells worse on [join $worse {, }], split"
    set half [expr {[llength $batch] / 2}]
    try_batch [lrange $batch 0 [expr {$half - 1}]] "$label.a"
    try_batch [lrange $batch $half end] "$label.b"
}

if {[llength $forced] > 0} {
    try_batch $forced "forced batch"
}
set batch_size [expr {[info exists ::env(DOWNSIZE_BATCH)] ? $::env(DOWNSIZE_BATCH) : 250}]
set start [clock seconds]
for {set index 0} {$index < [llength $candidates]} {incr index $batch_size} {
    set batch [lrange $candidates $index [expr {$index + $batch_size - 1}]]
    try_batch $batch "batch [expr {$index / $batch_size + 1}]"
    puts [format "downsize: %d of %d candidates tried, %d kept, %d reverted, %d s" \
        [expr {min($index + $batch_size, [llength $candidates])}] [llength $candidates] [llength $kept] \
        [llength $rejected] [expr {[clock seconds] - $start}]]
}

# setup slack lost on the paths through each kept cell
set loss 0.0
set loss_name ""
foreach entry $kept {
    lassign $entry name from to slack
    set now 1e9
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set value [get_property $pin slack_max]
        if {$value ne "" && $value ne "INF"} {
            set now [expr {min($now, $value)}]
        }
    }
    if {$slack - $now > $loss} {
        set loss [expr {$slack - $now}]
        set loss_name [format "%s %s -> %s, %.3f to %.3f ns" $name $from $to $slack $now]
    }
}
puts [format "downsize: largest setup loss on the paths through a kept cell %.3f ns (%s)" $loss $loss_name]

set after [timing_figures]
lassign [cell_area] area_after utilization_after
puts "downsize after, both corners: $after"
report_corners "after [llength $kept] resizes"

set channel [open $resize_list w]
foreach entry $kept {
    puts $channel [lrange $entry 0 2]
}
close $channel
write_figures [file join $reports downsize_area.txt] \
    [dict create "cell area (um2)" [format %.0f $area_before] "utilization (%)" [format %.2f $utilization_before]] \
    [dict create "cell area (um2)" [format %.0f $area_after] "utilization (%)" [format %.2f $utilization_after]]
puts [format "downsize: %d cells resized, %d reverted, cell area %.0f -> %.0f um2, utilization %.2f%% -> %.2f%%" \
    [llength $kept] [llength $rejected] $area_before $area_after $utilization_before $utilization_after]
