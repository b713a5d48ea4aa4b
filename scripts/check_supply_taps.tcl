set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/7_final.odb"}]
set config [expr {[info exists ::env(CHECK_TOML)] ? $::env(CHECK_TOML) : "signoff/octans_xpf.toml"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set top_layer [[ord::get_db_tech] findLayer TopMetal2]
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]

# power.sources, one "net layer x y" line each
set reader {
import sys, tomllib
power = tomllib.load(open(sys.argv[1], "rb")).get("power", {})
for net, points in power.get("sources", {}).items():
    for layer, x, y in points:
        print(net, layer, x, y)
}
set sources [split [string trim [exec python3 -c $reader $config]] \n]

set failures 0
foreach name {VDD VSS} {
    set problems {}
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        puts "FAIL taps $name: no such net or pin in $odb_file"
        incr failures
        continue
    }

    # outermost TopMetal2 straps of the net
    set straps {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box getTechLayer] eq $top_layer && [$box getDX] > [$box getDY]} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -integer -index 0 -unique $straps]
    set outermost [dict create north [lindex $straps end] south [lindex $straps 0]]

    # pins
    set sides [dict create north 0 south 0]
    set pin_boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set side [expr {([$box yMin] + [$box yMax]) / 2 > $middle ? "north" : "south"}]
            dict incr sides $side
            lappend pin_boxes $box
            lassign [dict get $outermost $side] y0 y1
            if {[$box getTechLayer] ne $top_layer} {
                lappend problems "a pin on [[$box getTechLayer] getName]"
            } elseif {$straps eq "" || [$box yMin] < $y0 || [$box yMax] > $y1} {
                lappend problems "a $side pin off the ${side}ernmost strap"
            }
        }
    }
    if {[dict get $sides north] != 3 || [dict get $sides south] != 2} {
        lappend problems "[dict get $sides north] pins north and [dict get $sides south] south"
    }

    # sources
    set hits [lrepeat [llength $pin_boxes] 0]
    set count 0
    foreach line $sources {
        lassign $line net_name layer x y
        if {$net_name ne $name} {
            continue
        }
        incr count
        set x [expr {round($x * $dbu)}]
        set y [expr {round($y * $dbu)}]
        set index [lsearch -exact -integer [lmap box $pin_boxes {expr {
            [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]}}] 1]
        if {$layer ne "TopMetal2" || $index < 0} {
            lappend problems "source $layer [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] on no pin"
        } else {
            lset hits $index [expr {[lindex $hits $index] + 1}]
        }
    }
    if {$count != 5 || [lsort -unique $hits] ne "1"} {
        lappend problems "$count sources in $config for [llength $pin_boxes] pins, per pin: $hits"
    }

    set ok [expr {$problems eq ""}]
    incr failures [expr {!$ok}]
    puts [format "%s taps %s: %d pins on TopMetal2, %d north and %d south, %d sources%s" \
        [expr {$ok ? "PASS" : "FAIL"}] $name [llength $pin_boxes] [dict get $sides north] \
        [dict get $sides south] $count [expr {$ok ? "" : " ([join $problems {, }])"}]]
}

puts [expr {$failures == 0 ? "check_supply_taps: PASS" : "check_supply_taps: FAIL ($failures)"}]
exit [expr {$failures > 0}]
