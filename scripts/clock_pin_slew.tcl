# Largest slew at the register clock pins at the typical corner, where sign-off limits it to 150 ps,
# on a database and a SPEF at nominal capacitance (the flow's build/flow/eco_after_nominal.spef).
#   CLOCK_ODB=build/flow/7_final.odb CLOCK_SPEF=build/flow/eco_after_nominal.spef openroad -no_init -exit scripts/clock_pin_slew.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
foreach name {CLOCK_ODB CLOCK_SPEF} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        error "clock pin slew: $name is not set or does not exist"
    }
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(CLOCK_ODB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc

set worst 0.0
set worst_pin ""
set over 0
set pins [all_registers -clock_pins]
foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
        continue
    }
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > 0.150} {
        incr over
    }
}
if {[llength $pins] == 0} {
    error "clock pin slew: no register clock pin"
}
puts [format "clock pin slew, typical: worst %.1f ps at %s, %d of %d pins over 150 ps" [expr {$worst * 1000}] \
    $worst_pin $over [llength $pins]]
