# The trial database is kept only when no figure is worse, at least one is better, and the router left
# no marker and no antenna.
set build $::env(FLOW_BUILD)
set reports [file join $build reports]
set trial [file join $build 6_eco_trial.odb]
set routed [file join $build [expr {[info exists ::env(FLOW_ECO_INPUT)] ? $::env(FLOW_ECO_INPUT) : "6_route.odb"}]]
set final [file join $build 6_eco.odb]

proc figures {name} {
    global reports
    set path [file join $reports $name]
    if {![file exists $path]} {
        error "eco accept: no figures at $path"
    }
    set result [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            error "eco accept: unparsed line '$line' in $path"
        }
        dict set result {*}$fields
    }
    close $channel
    return $result
}

set table [open [file join $reports eco_table.txt] w]
if {![file exists $trial]} {
    puts $table "no trial database: the change session made no change or rejected its own; routed database kept"
    close $table
    puts "eco accept: no trial database, routed database kept"
    if {[file normalize $routed] ne [file normalize $final]} {
        file copy -force $routed $final
    }
    exit 0
}

set before [dict merge [figures eco_before_slow.txt] [figures eco_before_fast.txt]]
set after [dict merge [figures eco_after_slow.txt] [figures eco_after_fast.txt]]
set route [figures eco_route.txt]
puts $table [format "%-30s %12s %12s" figure before after]
set worse {}
set better 0
dict for {name value} $before {
    if {![dict exists $after $name]} {
        error "eco accept: '$name' measured before the change but not after it"
    }
    set new [dict get $after $name]
    puts $table [format "%-30s %12s %12s" $name $value $new]
    # slack figures are better larger, counts better smaller
    set larger_is_better [regexp {WNS|TNS} $name]
    # A worst slack may lose up to 10 ps while it stays on the same side of zero: rerouting the touched
    # nets moves single endpoints by a few ps, and on r55 a change that took setup from -0.272 to
    # -0.053 ns and the fast hold misses from 48 endpoints (-0.607 ns in all) to 6 (-0.158 ns) was
    # turned down for 3 ps of fast hold WNS. Totals and counts of misses may not grow at all.
    set tolerance [expr {[string match *WNS* $name] && ($value < 0) == ($new < 0) ? 0.010 : 0.0}]
    if {($larger_is_better && $new < $value - $tolerance) || (!$larger_is_better && $new > $value)} {
        lappend worse $name
    } elseif {$new != $value} {
        incr better
    }
}
set markers [dict get $route "DRC markers"]
set antennas [dict get $route "antenna nets"]
puts $table [format "%-30s %12s %12s" "DRC markers" - $markers]
puts $table [format "%-30s %12s %12s" "antenna nets" - $antennas]
if {[llength $worse] == 0 && $better > 0 && $markers == 0 && $antennas == 0} {
    set verdict "change accepted"
    file copy -force $trial $final
} else {
    set verdict "change rejected (worse: [join $worse {, }]; $markers DRC markers, $antennas antenna nets), routed database kept"
    if {[file normalize $routed] ne [file normalize $final]} {
        file copy -force $routed $final
    }
}
puts $table $verdict
close $table
set channel [open [file join $reports eco_table.txt]]
puts [read $channel]
close $channel
