# enable timing at every clock gate, on sign-off's parasitics: setup at the slow corner and hold at
# the fast, one mode and one corner a session
set corner $::env(GATE_CORNER)
set mode $::env(GATE_MODE)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
source [file join [file dirname [info script]] .. flow annotation.tcl]
set signoff_out [expr {[info exists ::env(GATE_SIGNOFF_OUT)] ? $::env(GATE_SIGNOFF_OUT) : "build/signoff/octans_xpf"}]
set out [expr {[info exists ::env(GATE_OUT)] ? $::env(GATE_OUT) : "build/gate_timing"}]

proc fail {message} {
    puts "gate_enable_timing: FAIL $message"
    exit 1
}

# database and parasitics
read_db [file join $build 7_final.odb]
read_sdc constraints/$mode.sdc
set spef [file join $signoff_out parasitics [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef]
if {![file exists $spef]} {
    fail "no sign-off SPEF at $spef"
}
read_spef $spef
set unannotated [loaded_unannotated_drivers]
if {[llength $unannotated] > 0} {
    fail "$spef leaves [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
set_propagated_clock [all_clocks]

# one path to each gate enable
set side [dict get {slow max fast min} $corner]
set gates [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *]
if {[llength $gates] == 0} {
    fail "no clock gate in the database"
}
file mkdir $out
set table [open [file join $out gate_enable_${mode}_$corner.csv] w]
puts $table "mode,corner,check,gate,clock,slack_ns"
set worst ""
set timed 0
set untimed {}
foreach gate $gates {
    set pin [get_pins [get_full_name $gate]/GATE]
    set end [lindex [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] 0]
    if {$end eq ""} {
        lappend untimed [get_full_name $gate]
        continue
    }
    set slack [expr {[$end slack] * 1e9}]
    puts $table [format "%s,%s,%s,%s,%s,%.3f" $mode $corner [dict get {max setup min hold} $side] \
        [get_full_name $gate] [get_name [$end target_clk]] $slack]
    incr timed
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $gate]]
    }
}
close $table
puts [format "gate_enable_timing: %s %s %s, %d gates timed, %d untimed, worst %.3f ns at %s" $mode $corner \
    [dict get {max setup min hold} $side] $timed [llength $untimed] {*}$worst]
foreach gate $untimed {
    puts "gate_enable_timing: no timed path to $gate/GATE in $mode"
}
if {[lindex $worst 0] < 0} {
    fail "$mode $corner: enable slack [format %.3f [lindex $worst 0]] ns at [lindex $worst 1]"
}
