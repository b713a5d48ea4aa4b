# Timing on the flow's own extraction, read the way sign-off reads its parasitics: the kit's nominal
# extraction rules, with every capacitance taken 1.12 times at the slow corner and 0.88 times at the
# fast one, through one SPEF per corner. Parasitics that extract_parasitics leaves in a session of two
# corners gave the timing no wire capacitance at all (run r43: 0 fF on a 640 um net that sign-off
# extracts at 228 fF), so the flow's reports after detailed routing read setup 3.6 ns too well.
set extraction_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set extraction_scale [dict create slow 1.12 fast 0.88]

# the cut resistances that sign-off sets before it extracts
set cut_resistance [dict create Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2]

proc read_extracted {name} {
    global build corners extraction_rules extraction_scale cut_resistance
    dict for {layer ohms} $cut_resistance {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    if {[catch {define_process_corner -ext_model_index 0 X} message]} {
        puts "extraction: $message"
    }
    extract_parasitics -ext_model_file $extraction_rules
    set nominal [file join $build ${name}_nominal.spef]
    write_spef $nominal
    foreach corner $corners {
        set scale [dict get $extraction_scale $corner]
        set in [open $nominal]
        set text [read $in]
        close $in
        set count [regsub -line {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $text "*C_UNIT $scale PF" text]
        if {$count != 1} {
            error "extraction: no '*C_UNIT 1 PF' line in $nominal"
        }
        set copy [file join $build ${name}_${corner}.spef]
        set out [open $copy w]
        puts -nonewline $out $text
        close $out
        read_spef -corner $corner $copy
    }
}
