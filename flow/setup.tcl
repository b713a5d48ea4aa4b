set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# Repair splits every net longer than this, so that no long net hangs on the wire estimate. At the
# slow corner a buffered wire is within 8% of its best delay per mm at this spacing, and its wire
# stays under 210 fF (the specification, Timing plan).
set max_wire_length 1000

# slow corner
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}

proc read_stage {file} {
    global build platform
    read_db [file join $build $file]
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
    # The platform's estimate took long Metal5 nets at 0.43 times their extracted capacitance (r43),
    # so the wire values fitted to sign-off's extraction replace it. Placement times the slow corner.
    source flow/layer_rc.tcl
    apply_wire_rc slow
    set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5
    set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_dlygate4sd*}
    set_global_routing_layer_adjustment Metal1 0.8
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
}

# The legalizer keeps cells outside a group out of its region, so buffers and glue cells that global
# placement or repair left inside the canceller region, or within 20 um of it, join its group before
# each legalization.
proc join_regions {} {
    set block [ord::get_db_block]
    set margin [expr {20 * [$block getDefUnits]}]
    foreach region [$block getRegions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            set x0 [expr {[$box xMin] - $margin}]
            set y0 [expr {[$box yMin] - $margin}]
            set x1 [expr {[$box xMax] + $margin}]
            set y1 [expr {[$box yMax] + $margin}]
            foreach inst [$block getInsts] {
                if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
                set bbox [$inst getBBox]
                set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
                set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
                if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                    $group addInst $inst
                }
            }
        }
    }
}
