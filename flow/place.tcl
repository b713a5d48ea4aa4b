source [file join [file dirname [info script]] setup.tcl]
read_stage 3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# global placement
# The cancellers are placed by their connections like every other unit. A region for them made the
# placer push every buffer that is not a member out across the inner H bank row, and the legalizer
# then failed inside it (DPL-0017). The target density leaves room for the timing-driven repair.
set density 0.66
global_placement -skip_io -density $density

# reset release registers
# Each local release register of the core reset, with its test multiplexer, stands at the middle of
# its unit's reset sinks, so that the unit's reset tree starts there and only the one net from the
# root synchronizer crosses the core. They are held there through the timing-driven placement below
# and legalized with the rest.
proc release_groups {} {
    set groups [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^(u_release_[a-z_]+)\.} [$inst getName] -> unit]} {
            dict lappend groups $unit $inst
        }
    }
    return $groups
}
# the cells that a group's outputs drive outside the group, through buffers and inverters
proc release_sinks {members} {
    set sinks {}
    set buffers 0
    set seen [dict create]
    set nets {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst in $members || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                incr buffers
                set out [[lindex [lmap o [$inst getITerms] {if {[$o isOutputSignal]} {set o} else continue}] 0] getNet]
                if {$out ne "NULL"} {
                    lappend nets $out
                }
            } else {
                lappend sinks $inst
            }
        }
    }
    return [list $sinks $buffers]
}
set release_groups [release_groups]
dict for {unit members} $release_groups {
    lassign [release_sinks $members] sinks buffers
    if {[llength $sinks] == 0} {
        error "place: $unit drives no reset sink"
    }
    set xs [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 1}]]
    set x [lindex $xs [expr {[llength $xs] / 2}]]
    set y [lindex $ys [expr {[llength $ys] / 2}]]
    foreach inst $members {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    puts [format "place: %s at (%.1f, %.1f) um, the median of %d reset sinks" $unit \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $sinks]]
}

# scan chains, stitched in placement order
source [file join [file dirname [info script]] scan_stitch.tcl]

# pins
# Pins follow the cells, so they are placed again within their edges once the cells are placed, and
# buffered before the final pass.
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0
buffer_ports -inputs -outputs

# The placer's timing-driven rebuffering stops on the synchronized resets (RSZ-2008), so their trees
# are buffered on the first placement and left alone by the placer.
estimate_parasitics -placement
unset_case_analysis [get_ports test_scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_scan_en]
set reset_nets [get_nets -of_objects [get_pins -of_objects [get_cells {u_reset_* u_release_*}] -filter "direction == output"]]
set_dont_touch $reset_nets
# Buffers are left to the repair below, which sizes the trees better than the placer's own passes.
global_placement -density $density -routability_driven -timing_driven -keep_resize_below_overflow 0
dict for {unit members} $release_groups {
    foreach inst $members {
        $inst setPlacementStatus PLACED
    }
}
unset_dont_touch $reset_nets

# repair
# Functional mode holds the scan enable by case analysis, and repair leaves such a net alone, so the
# case is lifted while repair buffers its tree to every scan flop.
estimate_parasitics -placement
unset_case_analysis [get_ports test_scan_en]
repair_design -max_wire_length $max_wire_length
set_case_analysis 0 [get_ports test_scan_en]
repair_timing -setup

# reset trees as buffered
set release_buffers 0
dict for {unit members} $release_groups {
    lassign [release_sinks $members] sinks buffers
    puts "place: $unit drives [llength $sinks] reset sinks through $buffers buffers"
    incr release_buffers $buffers
}
puts "place: $release_buffers buffers in the reset trees of the release registers"

# detailed placement
write_db [file join $build 4_place_global.odb]
join_regions
detailed_placement
optimize_mirroring
check_placement -verbose

# supply of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db [file join $build 4_place.odb]
