# standard-cell area of a database by the kind of cell, told from instance and master names
read_db $::env(AREA_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc kind {name master} {
    if {[regexp {^(clkbuf|clkload|delaybuf|clk_|port_b_)} $name] || [regexp {(_buffer|_buffer_leaf_[0-9]+|_delay_[0-9]+)$} $name]} {
        return tree
    }
    if {[string match hold* $name]} {
        return hold
    }
    if {[string match *gcp* $master]} {
        return gate
    }
    if {[string match *dfr* $master] || [string match *dll* $master]} {
        return flop
    }
    if {[string match *tie* $master]} {
        return tie
    }
    if {[string match *antenna* $master]} {
        return antenna
    }
    if {[regexp {^(rebuffer|split|wire|load_slew|max_cap|max_length|buffer|input|output|net|place|rsz)} $name]} {
        return repair
    }
    return logic
}

set count [dict create]
set area [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {fill|decap} [$master getName]] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        continue
    }
    set kind [kind [$inst getName] [$master getName]]
    if {![dict exists $count $kind]} {
        dict set area $kind 0.0
    }
    dict incr count $kind
    dict set area $kind [expr {[dict get $area $kind] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set total 0.0
foreach kind [lsort [dict keys $count]] {
    puts [format "area_by_kind: %-8s %6d %10.0f" $kind [dict get $count $kind] [dict get $area $kind]]
    set total [expr {$total + [dict get $area $kind]}]
}
puts [format "area_by_kind: %-8s %6s %10.0f" total "" $total]
