set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/7_final.odb"}]
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {decap|fill} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set free_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    puts "note: $odb_file has no signal wires, so this is not the routed figure"
}

# The outline is fixed at RTL freeze, and one point (about 2% of the cell area) is what late timing
# and hold repair still move. A larger miss means the outline must be sized again.
set ok [expr {abs($utilization - 56.0) <= 1.0}]
puts [format "%s utilization %.2f%%, target 56 +-1 (%.0f um2 of cells over %.0f um2 of core less %.0f um2 of macros, %s)" \
    [expr {$ok ? "PASS" : "FAIL"}] $utilization $cell_area [expr {$free_area + $macro_area}] $macro_area $odb_file]
exit [expr {!$ok}]
