set ::clock_tree_built 1
set mode [expr {[info exists ::env(FLOW_MODE)] ? $::env(FLOW_MODE) : ""}]
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "slow"}]
set corners [list $corner]
source [file join [file dirname [info script]] backend_setup.tcl]
source [file join [file dirname [info script]] annotation.tcl]
source [file join [file dirname [info script]] extracted.tcl]
set handoff [expr {[info exists ::env(FLOW_HANDOFF)] ? $::env(FLOW_HANDOFF) : "build/handoff"}]
set signoff_out [expr {[info exists ::env(FLOW_SIGNOFF_OUT)] ? $::env(FLOW_SIGNOFF_OUT) : "build/signoff/octans_xpf"}]
file mkdir $handoff
set database [file join $build 7_final.odb]
read_db $database

# parasitics
# Sign-off's SPEF of the corner is taken when its report names this very database. Otherwise the
# session extracts its own, scaled the way sign-off scales its corners (extracted.tcl).
set signoff_spef [file join $signoff_out parasitics [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner].spef]
set signoff_report [file join $signoff_out report.json]
set signed_database ""
if {[file exists $signoff_report]} {
    set signed_database [exec python3 -c {
import json, sys
inputs = json.load(open(sys.argv[1])).get("inputs", {})
print(next((value for key, value in inputs.items() if key.endswith("7_final.odb")), ""))
} $signoff_report]
}
set database_sum [lindex [exec sha256sum $database] 0]
if {[file exists $signoff_spef] && $signed_database eq $database_sum} {
    read_spef $signoff_spef
    set spef $signoff_spef
    set spef_source "sign-off extraction, $signoff_spef"
} else {
    read_extracted views
    set spef [file join $build views_$corner.spef]
    set spef_source "own extraction, no sign-off SPEF of this database in $signoff_out"
}
puts "views: parasitics at $corner from $spef_source"

set unannotated [loaded_unannotated_drivers]
if {[llength $unannotated] > 0} {
    error "views: [llength $unannotated] loaded drivers without parasitics at $corner, first [lindex $unannotated 0]"
}

# Each session writes the views of one mode or of one corner. With several corners loaded, a timing
# model takes the slow clock to output at the fast corner too.
set model_sdc [file join $build views_model.sdc]
if {$mode eq ""} {
    read_sdc $model_sdc
    # a copy of the file itself, also where the sign-off folder holds links
    exec cp --dereference $spef [file join $handoff octans_xpf_$corner.spef]
    write_timing_model -library_name octans_xpf_$corner -cell_name octans_xpf \
        [file join $handoff octans_xpf_$corner.lib]
    report_corners "timing model, $corner"
    set note [open [file join $build views_$corner.txt] w]
    puts $note "parasitics $corner: $spef_source"
    close $note
    exit
}

read_sdc constraints/$mode.sdc
set sdc [file join $handoff octans_xpf_$mode.sdc]
write_sdc -no_timestamp $sdc
report_corners "$mode, $corner"
if {$mode ne "func"} {
    exit
}

# The timing models are written without the driving cells of the block's own SDC, which would
# otherwise count the port's own driver into every arc.
set input [open $sdc]
set output [open $model_sdc w]
foreach line [split [read $input] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $output $line
    }
}
close $input
close $output

# netlist without the cells that have no signal pin (fill)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical [file join $handoff octans_xpf.v]

# abstract
set lef [file join $handoff octans_xpf.lef]
write_abstract_lef $lef
set file [open $lef]
set text [read $file]
close $file

# supply pins of the abstract
# Every TopMetal2 shape of the database's VDD and VSS pins must stand in the abstract as a port of
# its net. A pin that write_abstract_lef leaves out or writes otherwise is written again from the
# database.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "views: $database has no $name pin"
    }
    set wanted {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend wanted [format "%.3f %.3f %.3f %.3f" {*}[lmap value \
                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]]
            }
        }
    }
    if {[llength $wanted] == 0} {
        error "views: $database has no $name pin on TopMetal2"
    }
    set wanted [lsort $wanted]

    set written {}
    set pin_pattern "\n  PIN $name\n.*?\n  END $name\n"
    if {[regexp $pin_pattern $text pin_text]} {
        foreach {match layer x0 y0 x1 y1} [regexp -all -inline \
                {LAYER\s+(\S+)\s*;\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $pin_text] {
            if {$layer eq "TopMetal2"} {
                lappend written [format "%.3f %.3f %.3f %.3f" $x0 $y0 $x1 $y1]
            }
        }
    }
    if {[lsort $written] eq $wanted} {
        puts "views: abstract has the [llength $wanted] $name pins on TopMetal2"
        continue
    }

    set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    set pin_text "\n  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n"
    foreach box $wanted {
        append pin_text "    PORT\n      LAYER TopMetal2 ;\n        RECT  $box ;\n    END\n"
    }
    append pin_text "  END $name\n"
    if {![regsub $pin_pattern $text $pin_text text] && ![regsub "\n  OBS\n" $text "$pin_text  OBS\n" text]} {
        regsub "\nEND octans_xpf\n" $text "$pin_text\nEND octans_xpf\n" text
    }
    if {![string match "*  PIN $name\n*" $text]} {
        error "views: no place for the $name pins in $lef"
    }
    puts "views: abstract gave [llength $written] $name pins on TopMetal2, written again with [llength $wanted]"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
