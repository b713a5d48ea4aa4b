# Failing setup and recovery endpoints of one mode at the slow corner, on sign-off's layout and SPEF,
# with the nets and their capacitance along each path, for scripts/miss_table.py.
#   MISS_ODB=... MISS_SPEF=... MISS_MODE=func MISS_OUT=file openroad -no_init -exit scripts/miss_table.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach name {MISS_ODB MISS_SPEF MISS_MODE MISS_OUT} {
    if {![info exists ::env($name)]} {
        error "miss table: $name is not set"
    }
}
foreach file [list $::env(MISS_ODB) $::env(MISS_SPEF) constraints/$::env(MISS_MODE).sdc] {
    if {![file exists $file]} {
        error "miss table: $file does not exist"
    }
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(MISS_ODB)
read_spef $::env(MISS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/$::env(MISS_MODE).sdc
sta::set_recovery_removal_checks_enabled 1

report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 \
    -fields {net cap slew fanout} -digits 4 > $::env(MISS_OUT)
