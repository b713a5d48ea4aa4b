# reset trees of the core release registers on a placed database: buffers and the distance from each
# release register to the median of its sinks
read_db $::env(RESET_TREES_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set groups [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(u_release_[a-z_]+)\.} [$inst getName] -> unit]} {
        dict lappend groups $unit $inst
    }
}
if {[dict size $groups] == 0} {
    error "reset_trees: no release register in $::env(RESET_TREES_DB)"
}

puts "unit,sinks,buffers,buffer_um2,register_to_median_um"
set total_buffers 0
set total_area 0.0
dict for {unit members} $groups {
    set nets {}
    set register ""
    foreach inst $members {
        if {[[$inst getMaster] isSequential]} {
            set register $inst
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    set seen [dict create]
    set sinks {}
    set buffers 0
    set area 0.0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || $inst in $members || [dict exists $seen [$inst getName]]} {
                continue
            }
            dict set seen [$inst getName] 1
            set master [$inst getMaster]
            if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                incr buffers
                set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            } else {
                lappend sinks $inst
            }
        }
    }
    if {$register eq "" || [llength $sinks] == 0} {
        error "reset_trees: $unit has no register or no sink"
    }
    set xs [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 0}]]
    set ys [lsort -integer [lmap inst $sinks {lindex [$inst getLocation] 1}]]
    lassign [$register getLocation] x y
    set distance [expr {(abs($x - [lindex $xs [expr {[llength $xs] / 2}]]) \
        + abs($y - [lindex $ys [expr {[llength $ys] / 2}]])) / double($dbu)}]
    puts [format "%s,%d,%d,%.1f,%.1f" $unit [llength $sinks] $buffers $area $distance]
    incr total_buffers $buffers
    set total_area [expr {$total_area + $area}]
}
puts [format "total,,%d,%.1f," $total_buffers $total_area]
