set ::clock_tree_built 1
source [file join [file dirname [info script]] backend_setup.tcl]
load_stage [expr {[info exists ::env(FLOW_FINAL_SOURCE)] ? $::env(FLOW_FINAL_SOURCE) : "6_route.odb"}]

# fill
# The route stage fills the rows before detailed routing; this fills what a later change left open.
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
check_placement -verbose
connect_supplies

# A net that shares its name with an instance cannot be written as Verilog, and databases whose tree
# was built before the clock buffers' nets got their own names still hold such nets.
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
    }
}

write_def [file join $build final.def]
write_verilog -remove_cells $fillers [file join $build final.v]

# layout stream
# KLayout reads the DEF with every LEF named by its full path, because the technology file would
# otherwise look for them beside the DEF and drop the vias with only a warning.
set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
set gds_files [list $platform/gds/sg13g2_stdcell.gds]
foreach macro $macros {
    lappend lefs $sram/lef/$macro.lef
    lappend gds_files $sram/gds/$macro.gds
}
set flow_dir [file dirname [file normalize [info script]]]
puts [exec klayout -zz -r [file join $flow_dir stream.py] \
    -rd technology=$platform/sg13g2.lyt -rd layer_map=$platform/sg13g2.map \
    -rd def_file=[file normalize [file join $build final.def]] -rd lefs=[join $lefs ,] \
    -rd gds_files=[join $gds_files ,] -rd top=octans_xpf \
    -rd output=[file normalize [file join $build final.gds]] 2>@1]

# picture
puts [exec klayout -zz -r [file join $flow_dir picture.py] \
    -rd gds=[file normalize [file join $build final.gds]] -rd layer_properties=$platform/sg13g2.lyp \
    -rd output=[file normalize [file join $build final.png]] 2>@1]

# The database is written last, so that a failed stream leaves the stage to be run again.
write_db [file join $build 7_final.odb]
