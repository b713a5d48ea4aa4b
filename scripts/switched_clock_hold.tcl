# Worst hold of the paths to and from the switched port B clocks of the egress macros, on sign-off's
# layout and the SPEF of one corner, in func mode.
#   SWITCHED_ODB=... SWITCHED_SPEF=... SWITCHED_CORNER=slow|fast openroad -no_init -exit scripts/switched_clock_hold.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set suffix [dict create slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}]
foreach name {SWITCHED_ODB SWITCHED_SPEF SWITCHED_CORNER} {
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
read_spef $::env(SWITCHED_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set switched [get_clocks {clk_core_b_hi clk_core_b_lo clk_egr_b_hi clk_egr_b_lo}]
if {[llength $switched] != 4} {
    error "switched clock hold: [llength $switched] of the four switched clocks found"
}
foreach direction {from to} {
    set ends [find_timing_paths -path_delay min -$direction $switched -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        error "switched clock hold: no hold path $direction the switched clocks"
    }
    set path [lindex $ends 0]
    puts [format "%s %s the switched clocks: worst hold %.3f ns, endpoint %s" $::env(SWITCHED_CORNER) $direction \
        [expr {[$path slack] * 1e9}] [get_full_name [$path pin]]]
}
