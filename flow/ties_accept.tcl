# The tie stage's trial database is kept only when the router left no marker and no antenna, and no
# timing or electrical figure of the measuring sessions is worse than on the ECO stage's database: a
# slack no lower, unless it is still met (0 or more), and no count higher. Otherwise the ECO stage's
# database goes on unchanged.
set build $::env(FLOW_BUILD)
set reports [file join $build reports]
set trial [file join $build 6_ties_trial.odb]
set start [file join $build 6_eco.odb]
set final [file join $build 6_ties.odb]

proc figures {name} {
    global reports
    set path [file join $reports $name]
    if {![file exists $path]} {
        error "ties accept: no figures at $path"
    }
    set result [dict create]
    set channel [open $path]
    foreach line [split [string trim [read $channel]] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] != 2 || ![string is double -strict [lindex $fields 1]]} {
            error "ties accept: unparsed line '$line' in $path"
        }
        dict set result {*}$fields
    }
    close $channel
    return $result
}

set table [open [file join $reports ties_table.txt] w]
if {![file exists $trial]} {
    puts $table "no trial database; the ECO stage's database kept"
    close $table
    puts "ties accept: no trial database, the ECO stage's database kept"
    file copy -force $start $final
    exit 0
}

# the figures of the database that the ECO stage kept
set channel [open [file join $reports eco_table.txt]]
set eco_table [read $channel]
close $channel
if {[regexp -line {^change accepted} $eco_table]} {
    set tag eco_after
} elseif {[regexp -line {^(change rejected|no trial database)} $eco_table]} {
    set tag eco_before
} else {
    error "ties accept: no verdict in [file join $reports eco_table.txt]"
}
set before [dict merge [figures ${tag}_slow.txt] [figures ${tag}_fast.txt]]
set after [dict merge [figures eco_ties_after_slow.txt] [figures eco_ties_after_fast.txt]]
set route [figures ties_route.txt]
puts $table [format "%-30s %12s %12s" figure "ECO stage" "shared ties"]
set worse {}
dict for {name value} $before {
    if {![dict exists $after $name]} {
        error "ties accept: '$name' measured on the ECO stage's database but not after sharing the ties"
    }
    set new [dict get $after $name]
    puts $table [format "%-30s %12s %12s" $name $value $new]
    if {[regexp {WNS|TNS} $name]} {
        if {$new < $value && $new < 0} {
            lappend worse $name
        }
    } elseif {$new > $value} {
        lappend worse $name
    }
}
foreach name {"DRC markers" "antenna nets" "tie cells before" "tie cells after" "tie area before (um2)" "tie area after (um2)"} {
    puts $table [format "%-30s %12s %12s" $name - [dict get $route $name]]
}
set markers [dict get $route "DRC markers"]
set antennas [dict get $route "antenna nets"]
if {[llength $worse] == 0 && $markers == 0 && $antennas == 0} {
    set verdict "change accepted"
    file copy -force $trial $final
} else {
    set verdict "change rejected (worse: [join $worse {, }]; $markers DRC markers, $antennas antenna nets), the ECO stage's database kept"
    file copy -force $start $final
}
puts $table $verdict
close $table
set channel [open [file join $reports ties_table.txt]]
puts [read $channel]
close $channel
