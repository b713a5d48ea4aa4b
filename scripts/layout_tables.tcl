set corners slow
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
set out [expr {[info exists ::env(TABLES_OUT)] ? $::env(TABLES_OUT) : "build/integration"}]
file mkdir $out
read_db [file join $build 7_final.odb]
read_sdc constraints/shift.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc microns {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

# edge of a pin shape, from the die side it touches
proc edge_of {box} {
    global die
    if {[$box yMin] <= [$die yMin]} {
        return south
    } elseif {[$box yMax] >= [$die yMax]} {
        return north
    } elseif {[$box xMin] <= [$die xMin]} {
        return west
    } elseif {[$box xMax] >= [$die xMax]} {
        return east
    }
    return inside
}

# signal pins, one line each: edge, position along the edge, name, layer
set pins [open [file join $out pins.tsv] w]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [edge_of $box]
            set along [expr {$edge in {south north} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
            puts $pins [join [list $edge [microns $along] [$bterm getName] [[$box getTechLayer] getName]] \t]
        }
    }
}
close $pins

# supply pins: net, half of the die, layer, centre x and y, width and height
set taps [open [file join $out taps.tsv] w]
foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
        foreach box [$bpin getBoxes] {
            set side [expr {[$box yMin] + [$box yMax] > [$die yMin] + [$die yMax] ? "north" : "south"}]
            puts $taps [join [list $name $side [[$box getTechLayer] getName] \
                [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
                [microns [$box getDX]] [microns [$box getDY]]] \t]
        }
    }
}
close $taps

# scan chains
# Each chain is followed from its scan input through the scan data pins, across the buffers and
# delay cells that repair put on the way, to its scan output. The clock of every flop is the one that
# the shift constraints bring to it.
proc followers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            lappend found {*}[followers [[$inst findITerm X] getNet]]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

set chains [open [file join $out chains.tsv] w]
set failures 0
for {set chain 0} {[$block findBTerm "test_scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
    set scan_out "test_scan_out\[$chain\]"
    set length 0
    set clocks [dict create]
    set end ""
    set shared {}
    while {$end eq "" && $length <= 10000} {
        set found [followers $net]
        set flops [lsearch -all -inline -index 0 $found flop]
        set ports [lmap entry [lsearch -all -inline -index 0 $found port] {[lindex $entry 1] getName}]
        set scan_outputs [lsearch -all -inline -glob $ports test_scan_out*]

        # A chain ends where it reaches its own scan output with no flop after it. Any flop, the last
        # one too, can be a port register that also drives a functional port (egr_data[7] at the end of
        # chain 7 on r47), so only the scan data pins and the scan outputs decide.
        if {[llength $flops] == 0 && [llength $scan_outputs] == 1 && [lindex $scan_outputs 0] eq $scan_out} {
            set end $scan_out
            set shared [lsearch -all -inline -not -glob $ports test_scan_out*]
        } elseif {[llength $flops] == 1 && [llength $scan_outputs] == 0} {
            set flop [lindex $flops 0 1]
            incr length
            foreach clock [get_property [get_pins [$flop getName]/CLK] clocks] {
                dict incr clocks [get_name $clock]
            }
            set net [[$flop findITerm Q] getNet]
        } else {
            puts "layout_tables: chain $chain stops at net [$net getName], [llength $flops] scan data pins\
                and ports [expr {[llength $ports] ? [join $ports] : "none"}] follow it"
            break
        }
    }
    if {$end ne $scan_out || $length == 0} {
        puts "layout_tables: FAIL chain $chain breaks after $length flops"
        incr failures
        continue
    }
    if {[llength $shared] > 0} {
        puts "layout_tables: chain $chain ends on a flop that also drives [join $shared]"
    }
    puts $chains [join [list $chain "test_scan_in\[$chain\]" $end $length [dict keys $clocks] [dict values $clocks]] \t]
}
close $chains
if {$failures > 0 || $chain == 0} {
    exit 1
}
puts "layout_tables: $chain chains, pins and taps written to $out"
