set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set reports [file join $build reports]
file mkdir $reports

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Repair splits every net longer than this, so that no long net hangs on the wire estimate. At the
# slow corner a buffered wire is within 8% of its best delay per mm at this spacing, and its wire
# stays under 210 fF (the specification, Timing plan).
set max_wire_length 1000

# corners
# Repair sees the slow and the fast corner together. The hand-off views load one corner a session.
if {![info exists corners]} {
    set corners {slow fast}
}
set cell_lib_files [dict create \
    slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
set macro_lib_suffix [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner [dict get $cell_lib_files $corner]
    foreach macro $macros {
        read_liberty -corner $corner $sram/lib/${macro}_[dict get $macro_lib_suffix $corner].lib
    }
}

proc load_stage {file {sdc constraints/func.sdc}} {
    global build platform corners
    read_db [file join $build $file]
    read_sdc $sdc
    source $platform/setRC.tcl
    source flow/layer_rc.tcl
    apply_wire_rc $corners
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
}

# supply pins of every cell and macro, after cells were added
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
    global_connect
}

# slack summary at each corner
proc report_corners {title} {
    global corners
    puts "== $title"
    foreach corner $corners {
        foreach {side label} {max setup min hold} {
            puts [format "%s %s: worst %.3f ns, total %.3f ns" $corner $label \
                [expr {[sta::worst_slack_scene $corner $side] * 1e9}] \
                [expr {[sta::total_negative_slack_scene_cmd $corner $side] * 1e9}]]
        }
    }
}

# mean clock arrival at the registers of a clock, read at the data pins of up to 400 of its flops
proc mean_clock_arrival {clock corner} {
    set pins [get_pins -quiet [all_registers -clock [get_clocks $clock] -edge_triggered -data_pins] -filter "name == D"]
    set step [expr {max(1, [llength $pins] / 400)}]
    set sum 0.0
    set count 0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set end [lindex [find_timing_paths -to [lindex $pins $index] -path_delay max -scenes $corner] 0]
        if {$end ne ""} {
            set sum [expr {$sum + [$end target_clk_delay] * 1e9}]
            incr count
        }
    }
    if {$count == 0} {
        error "no register of $clock has a timed data pin"
    }
    return [expr {$sum / $count}]
}

# The scan enable is left free during repair, so that the shift paths from Q to SCD get their hold
# repaired too. It is not timed as data, because every mode holds it constant. Setup on the shift
# paths is left out, because they shift at 40 ns and hold does not depend on the period.
proc free_scan_enable {} {
    unset_case_analysis [get_ports test_scan_en]
    set_false_path -from [get_ports test_scan_en]
    set_false_path -setup -to [get_pins -of_objects [get_cells -quiet -filter "ref_name =~ sg13g2_sdf*" *] \
        -filter "name == SCD"]
}

# markers in a detailed-route DRC report, none when the router wrote no report
proc drc_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set file [open $report]
    set count [regexp -all -line {^\s*violation type} [read $file]]
    close $file
    return $count
}

# The legalizer keeps every cell that is not a member of a region's group out of that region, and
# cells added after placement (tree, repair and hold buffers) belong to no group. So each such cell
# that was put down inside a region joins its group before legalization, to stay by its loads.
proc join_regions {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach region [$block getRegions] {
        foreach group [$region getGroups] {
            foreach box [$region getBoundaries] {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
            }
        }
    }
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        foreach box $boxes {
            lassign $box x0 y0 x1 y1 group
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                $group addInst $inst
                incr joined
                break
            }
        }
    }
    puts "regions: $joined new cells joined their region's group"
}

# Setup repair can string dozens of rebuffer cells along a side path, which legalization then
# spreads out. Runs of three or more such cells are removed and the path is repaired again without
# buffering. An empty list would strip every buffer, the clock tree too, so it is never passed.
proc run_root {parents name} {
    while {[dict get $parents $name] ne $name} {
        set name [dict get $parents $name]
    }
    return $name
}

proc remove_rebuffer_runs {} {
    set block [ord::get_db_block]
    set parents [dict create]
    foreach inst [$block getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            dict set parents [$inst getName] [$inst getName]
        }
    }
    foreach name [dict keys $parents] {
        set driver [[[[$block findInst $name] findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [dict exists $parents [[$driver getInst] getName]]} {
            dict set parents [run_root $parents $name] [run_root $parents [[$driver getInst] getName]]
        }
    }
    set runs [dict create]
    foreach name [dict keys $parents] {
        dict lappend runs [run_root $parents $name] $name
    }
    set names {}
    dict for {root members} $runs {
        if {[llength $members] >= 3} {
            lappend names {*}$members
        }
    }
    puts "repair: [llength $names] rebuffer cells in runs of three or more removed"
    if {[llength $names] > 0} {
        remove_buffers {*}$names
    }
}

# The switched port B clocks of the egress macros are generated clocks, and with two corners loaded
# their latency mixes the corners (the slow latency up to the switch at the fast corner too). Hold
# repair then put delay cells on their paths that sign-off, one corner at a time, found unneeded, and
# they broke setup by 0.90 ns (r43e1) and 2.48 ns (r44). Hold repair leaves their paths out, and
# sign-off's hold at the slow and fast corners covers them.
proc leave_switched_clocks_out_of_hold {} {
    set switched [get_clocks -quiet {clk_core_b_hi clk_core_b_lo clk_egr_b_hi clk_egr_b_lo}]
    if {[llength $switched] != 4} {
        error "hold repair: [llength $switched] of the four switched port B clocks found"
    }
    set_false_path -hold -from $switched
    set_false_path -hold -to $switched
}

# Sign-off limits clock-pin slew to 150 ps at the typical corner. The tree's buffers slew 1.54 times
# as slow at the slow corner (sg13g2_buf_8 tables), so a clock pin over 0.20 ns there gets a driver
# one size up.
proc repair_clock_slew {} {
    set next [dict create sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_8 \
        sg13g2_buf_8 sg13g2_buf_16]
    set drivers [dict create]
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= 0.20} {
            continue
        }
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $next $master]} {
            dict set drivers [$inst getName] [dict get $next $master]
        }
    }
    dict for {name master} $drivers {
        replace_cell [get_cells $name] $master
    }
    puts "clock slew: [dict size $drivers] clock drivers upsized"
}
