set ::clock_tree_built 1
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : ""}]
set corners [list [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]]
source [file join [file dirname [info script]] backend_setup.tcl]
set handoff [expr {[info exists ::env(FLOW_HANDOFF)] ? $::env(FLOW_HANDOFF) : "build/handoff"}]
file mkdir $handoff

# Each session writes the views of one mode or of one corner. With several corners loaded, a timing
# model takes the slow clock to output at the fast corner too.
set model_sdc [file join $build views_model.sdc]
if {$mode ne ""} {
    load_stage 7_final.odb constraints/$mode.sdc
    write_sdc -no_timestamp [file join $handoff octans_xpf_$mode.sdc]
    if {$mode eq "func"} {
        write_abstract_lef [file join $handoff octans_xpf.lef]
        write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} \
            [file join $handoff octans_xpf.v]

        # The timing models are written without the driving cells, which would otherwise count the
        # port's own driver into every arc.
        set input [open [file join $handoff octans_xpf_func.sdc]]
        set output [open $model_sdc w]
        foreach line [split [read $input] \n] {
            if {![string match set_driving_cell* $line]} {
                puts $output $line
            }
        }
        close $input
        close $output
    }
} else {
    set corner [lindex $corners 0]
    load_stage 7_final.odb $model_sdc
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef [file join $handoff octans_xpf_$corner.spef]
    file delete $spef
    write_spef $spef
    if {![file exists $spef]} {
        error "views: no parasitics extracted for $corner"
    }
    write_timing_model -library_name octans_xpf_$corner -cell_name octans_xpf \
        [file join $handoff octans_xpf_$corner.lib]
    report_corners "$corner, extracted"
}
