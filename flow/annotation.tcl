# drivers whose net has a load but no parasitics
# Tree dummy loads, unused macro outputs and unread inputs drive no load and need none.
proc loaded_unannotated_drivers {} {
    set block [ord::get_db_block]
    set found {}
    foreach line [split [sta::with_output_to_variable report {report_parasitic_annotation -report_unannotated}] \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} {
            continue
        }
        if {[regexp {^(.+)/([^/]+)$} $name -> instance pin] && [$block findInst $instance] ne "NULL"} {
            set net [[[$block findInst $instance] findITerm $pin] getNet]
        } else {
            set net [[$block findBTerm $name] getNet]
        }
        if {$net eq "NULL"} {
            continue
        }
        set loads 0
        foreach iterm [$net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        foreach bterm [$net getBTerms] {
            incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
        }
        if {$loads > 0} {
            lappend found $name
        }
    }
    return $found
}
