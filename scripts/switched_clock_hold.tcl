# Worst hold of the paths to and from the switched port B clocks of the egress macros, in func mode
# at one corner, on a routed layout with its SPEF or on a placed one with the flow's wire estimate.
#   SWITCHED_ODB=... [SWITCHED_SPEF=...] SWITCHED_CORNER=slow|fast openroad -no_init -exit scripts/switched_clock_hold.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set suffix [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
foreach name {SWITCHED_ODB SWITCHED_CORNER} {
    if {![info exists ::env($name)]} {
        error "switched clock hold: $name is not set"
    }
}
lassign [dict get $suffix $::env(SWITCHED_CORNER)] cell_suffix macro_suffix
read_liberty $platform/lib/sg13g2_stdcell_$cell_suffix.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_$macro_suffix.lib
}
read_db $::env(SWITCHED_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists ::env(SWITCHED_SPEF)]} {
    read_spef $::env(SWITCHED_SPEF)
} else {
    source $platform/setRC.tcl
    source flow/layer_rc.tcl
    apply_wire_rc [list $::env(SWITCHED_CORNER)]
    estimate_parasitics -placement
}

set switched [get_clocks {clk_core_b_hi clk_core_b_lo clk_egr_b_hi clk_egr_b_lo}]
if {[llength $switched] != 4} {
    error "switched clock hold: [llength $switched] of the four switched clocks found"
}
foreach clock $switched {
    foreach direction {to from} {
        foreach check {min max} {
            set ends [find_timing_paths -path_delay $check -$direction $clock -group_path_count 1 -sort_by_slack]
            if {[llength $ends] == 0} {
                error "switched clock hold: no $check path $direction [get_name $clock]"
            }
            set path [lindex $ends 0]
            puts [format "%s %s %s: worst %s %.3f ns, endpoint %s" $::env(SWITCHED_CORNER) $direction \
                [get_name $clock] [expr {$check eq "min" ? "hold" : "setup"}] \
                [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
        }
    }
}
