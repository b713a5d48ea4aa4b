# Scan flops replace plain flops in place. Runs on the floorplan, before the power grid, because the
# stock scan_replace crashes on IHP once the grid is built and leaves the scan pins to its own plan.
# Each scan flop keeps its name and connections; SCE goes to test_scan_en and SCD is joined later by
# scan_stitch.tcl, which orders the chains by placement.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm test_scan_en] getNet]

set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# The local release registers of the core reset stay plain flops. In a chain, a shifted 0 would clear
# their unit in mid-shift, and test_mode bypasses them anyway.
set replaced 0
set released 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match u_release_* [$inst getName]] && [dict exists $scan_twin $master_name]} {
        incr released
        continue
    }
    if {![dict exists $scan_twin $master_name]} {
        if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match sg13g2_*gcp* $master_name]} {
            lappend kept "[$inst getName] ($master_name)"
        }
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    $inst rename "${name}__plain"
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    odb::dbInst_destroy $inst
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
}

puts "scan: $replaced flops replaced, $released release registers left out"
if {[llength $kept] > 0} {
    puts "scan: sequential cells without a scan twin: [join $kept {, }]"
    error "scan: [llength $kept] sequential cells have no scan twin"
}
