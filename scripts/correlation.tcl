# Paths to a list of endpoints at the slow corner, either on a flow stage's database with its own wire
# estimate (CORR_STAGE, e.g. 6_grt.odb in FLOW_BUILD) or on sign-off's layout and SPEF (CORR_ODB,
# CORR_SPEF), for scripts/correlation.py.
#   CORR_MODE=func CORR_ENDPOINTS=file CORR_OUT=file [CORR_STAGE=6_grt.odb | CORR_ODB=.. CORR_SPEF=..]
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
file delete $::env(CORR_OUT)
foreach endpoint $endpoints {
    set pins [get_pins -quiet $endpoint]
    if {[llength $pins] == 0} {
        set pins [get_cells -quiet $endpoint]
    }
    if {[llength $pins] == 0} {
        error "correlation: no pin $endpoint"
    }
    report_checks -path_delay max -to $pins -fields {net cap} -digits 4 >> $::env(CORR_OUT)
}
