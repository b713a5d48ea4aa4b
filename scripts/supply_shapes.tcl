set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/7_final.odb"}]
set output $::env(SHAPES_CSV)
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc microns {box} {
    global dbu
    return [format "%.4f,%.4f,%.4f,%.4f" [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

set file [open $output w]
puts $file "net,kind,layer,top,cuts,xmin,ymin,xmax,ymax"
foreach name {VDD VSS} {
    set net [$block findNet $name]

    # grid wires and vias
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                puts $file "$name,wire,[[$box getTechLayer] getName],,,[microns $box]"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            lassign [$box getViaXY] x y
            set cuts 0
            set metals {}
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} {
                    incr cuts
                } else {
                    lappend metals [list [$layer getName] [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                        [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
                }
            }
            puts $file "$name,via,[[$via getBottomLayer] getName],[[$via getTopLayer] getName],$cuts,[microns $box]"
            foreach metal $metals {
                lassign $metal layer x0 y0 x1 y1
                puts $file [format "%s,wire,%s,,,%.4f,%.4f,%.4f,%.4f" $name $layer [expr {$x0 / double($dbu)}] \
                    [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
            }
        }
    }

    # supply pins of the macros and cells
    # Cell pins go out as their own kind, because the grid model meshes them but they are not grid wires.
    foreach iterm [$net getITerms] {
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "wire" : "pin"}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $file "$name,$kind,[$layer getName],,,[microns $rect]"
        }
    }
}
close $file
