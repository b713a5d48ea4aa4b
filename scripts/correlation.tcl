# Paths to a list of endpoints at the slow corner, either on a flow stage's database with its own wire
# estimate (CORR_STAGE, e.g. 6_grt.odb in FLOW_BUILD) or on sign-off's layout and SPEF (CORR_ODB,
# CORR_SPEF), for scripts/correlation.py.
#   CORR_MODE=func CORR_ENDPOINTS=file CORR_OUT=file [CORR_STAGE=6_grt.odb | CORR_ODB=.. CORR_SPEF=..]
#   [CORR_STARTS=file] [CORR_STAGE_SPEF=file]
# With CORR_STAGE_SPEF (a stage's estimate written as SPEF at the slow corner, such as the global-route
# stage's density-scaled estimate, 6_grt_density_slow.spef), that SPEF is read over the stage's estimate.
# With CORR_STARTS (lines of endpoint and startpoint, from scripts/correlation.py --starts on the
# other session's report), each path is timed from that startpoint, so that both sessions time the
# same path and not each its own worst one.
foreach name {CORR_MODE CORR_ENDPOINTS CORR_OUT} {
    if {![info exists ::env($name)]} {
        error "correlation: $name is not set"
    }
}
set ::clock_tree_built 1
set corners {slow}
source flow/backend_setup.tcl
if {[info exists ::env(CORR_STAGE)]} {
    load_stage $::env(CORR_STAGE) constraints/$::env(CORR_MODE).sdc
    estimate_parasitics -global_routing
    if {[info exists ::env(CORR_STAGE_SPEF)]} {
        if {![file exists $::env(CORR_STAGE_SPEF)]} {
            error "correlation: no SPEF at $::env(CORR_STAGE_SPEF)"
        }
        read_spef $::env(CORR_STAGE_SPEF)
    }
} else {
    read_db $::env(CORR_ODB)
    read_spef $::env(CORR_SPEF)
    read_sdc constraints/$::env(CORR_MODE).sdc
}
sta::set_recovery_removal_checks_enabled 1

set file [open $::env(CORR_ENDPOINTS)]
set endpoints [split [string trim [read $file]] \n]
close $file
if {[llength $endpoints] == 0} {
    error "correlation: no endpoint in $::env(CORR_ENDPOINTS)"
}
set starts [dict create]
if {[info exists ::env(CORR_STARTS)]} {
    set file [open $::env(CORR_STARTS)]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength $line] != 2} {
            error "correlation: line '$line' of $::env(CORR_STARTS) is not an endpoint and a startpoint"
        }
        dict set starts [lindex $line 0] [lindex $line 1]
    }
    close $file
    if {[dict size $starts] == 0} {
        error "correlation: no line in $::env(CORR_STARTS)"
    }
}
file delete $::env(CORR_OUT)
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
        set pins [get_cells -quiet $endpoint]
    }
    if {[llength $pins] == 0} {
        error "correlation: no pin $endpoint"
    }
    set from {}
    if {[dict exists $starts $endpoint]} {
        set start [dict get $starts $endpoint]
        set from [get_pins -quiet $start]
        if {[llength $from] == 0} {
            set from [get_cells -quiet $start]
        }
        if {[llength $from] == 0} {
            set from [get_ports -quiet $start]
        }
        if {[llength $from] == 0} {
            error "correlation: no startpoint $start for $endpoint"
        }
        set from [list -from $from]
    } elseif {[dict size $starts] > 0} {
        error "correlation: no startpoint for $endpoint in $::env(CORR_STARTS)"
    }
    report_checks -path_delay max {*}$from -to $pins -fields {net cap} -digits 4 >> $::env(CORR_OUT)
}
