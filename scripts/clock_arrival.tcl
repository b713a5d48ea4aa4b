set corner $::env(CLOCK_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. flow backend_setup.tcl]
source [file join [file dirname [info script]] .. flow annotation.tcl]
set signoff_out [expr {[info exists ::env(CLOCK_SIGNOFF_OUT)] ? $::env(CLOCK_SIGNOFF_OUT) : "build/signoff/octans_xpf"}]
set out [expr {[info exists ::env(CLOCK_OUT)] ? $::env(CLOCK_OUT) : "build/clock_report"}]
set clocks {clk_core clk_axi clk_egr}

proc fail {message} {
    puts "clock_arrival: FAIL $message"
    exit 1
}

# database and sign-off parasitics
set spef [file join $signoff_out parasitics [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef]
if {![file exists $spef]} {
    fail "no sign-off SPEF at $spef"
}
read_db [file join $build 7_final.odb]
read_spef $spef
set unannotated [loaded_unannotated_drivers]
if {[llength $unannotated] > 0} {
    fail "$spef leaves [llength $unannotated] loaded drivers without parasitics, first [lindex $unannotated 0]"
}
read_sdc constraints/func.sdc

# The arrivals are read without the 5% OCV derate, so that each is the tree's own delay.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
sta::worst_slack_cmd max

# register clock pins by instance
# The SRAM macros are left out, because their clock pins are clocked ahead of the registers on purpose.
set clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros} {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
}

# port registers
# An input's registers are the ends of its setup paths. The resets are left out, since their paths
# are bounded delays to reset pins. An output's registers are the starts of its setup paths.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set port_registers [dict create]
foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports} {
        continue
    }
    foreach end [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || [$end is_output_delay]} {
            continue
        }
        set instance [get_full_name [[$end pin] instance]]
        if {[dict exists $clock_pins $instance]} {
            dict set port_registers $instance 1
        }
    }
}
foreach port [all_outputs] {
    foreach end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100 \
            -unique_paths_to_endpoint] {
        set start [lindex [[$end path] pins] 0]
        if {![$start is_top_level_port]} {
            dict set port_registers [get_full_name [$start instance]] 1
        }
    }
}

# rising-edge arrival of a clock at a register clock pin, in ns
proc arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
            set found [expr {[$path arrival] * 1e9}]
        }
    }
    $paths finish
    return $found
}

# table
file mkdir $out
set table [open [file join $out clock_arrival_$corner.csv] w]
puts $table "corner,clock,registers,count,min_ns,mean_ns,max_ns,skew_ns"
foreach clock $clocks {
    set all {}
    set ports {}
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        if {![dict exists $clock_pins [get_full_name [$pin instance]]]} {
            continue
        }
        set delay [arrival $pin $clock]
        if {$delay eq ""} {
            continue
        }
        lappend all $delay
        if {[dict exists $port_registers [get_full_name [$pin instance]]]} {
            lappend ports $delay
        }
    }
    foreach {set delays} [list port $ports all $all] {
        if {[llength $delays] == 0} {
            fail "no $set register of $clock has an arrival at $corner"
        }
        set low [tcl::mathfunc::min {*}$delays]
        set high [tcl::mathfunc::max {*}$delays]
        set mean [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
        set line [format "%s,%s,%s,%d,%.3f,%.3f,%.3f,%.3f" $corner $clock $set [llength $delays] $low $mean $high \
            [expr {$high - $low}]]
        puts $table $line
        puts "clock_arrival: $line"
    }
}
close $table
