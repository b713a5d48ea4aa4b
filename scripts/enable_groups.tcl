yosys -import

# The flow's own synthesis script is cut at dfflibmap, at the end of the unit hierarchy and at
# hilomap, so that this account follows whatever that script does.
set synthesis [expr {[info exists ::env(ACCOUNT_SYNTH)] ? $::env(ACCOUNT_SYNTH) : "flow/synth.tcl"}]
set file [open $synthesis]
set text [read $file]
close $file
set map_start [string first "\ndfflibmap " $text]
set map_end [string first "\nsetattr -mod -unset keep_hierarchy" $text]
set flat_end [string first "\nhilomap " $text]
if {$map_start < 0 || $map_end < $map_start || $flat_end < $map_end} {
    error "$synthesis: no dfflibmap, end of the unit hierarchy and hilomap in this order"
}
eval [string range $text 0 $map_start]
set mapping [string range $text $map_start $map_end]
set flattening [string range $text $map_end $flat_end]
set out [expr {[info exists ::env(ACCOUNT_OUT)] ? $::env(ACCOUNT_OUT) : [file join $build account]}]
file mkdir $out

set stat_libs [list -liberty $cell_lib]
foreach lib $macro_libs {
    lappend stat_libs -liberty $lib
}

# registers before mapping
design -save registers
setattr -mod -unset keep_hierarchy *
flatten
write_json [file join $out registers.json]
design -load registers

# mapped as in the flow
eval $mapping
tee -q -o [file join $out mapped_enables.json] stat -json {*}$stat_libs
eval $flattening
tee -q -o [file join $out flat_enables.json] stat -json {*}$stat_libs

# mapped with every enable held active
# The enable nets are kept, so that the logic that makes them stays, as it will when it drives a
# clock gate.
design -load registers
set enable_registers {t:$_*DFF*E_*}
setattr -set keep 1 $enable_registers {%x:+[E]} w:* %i
set map_file [file join $out enables_active.v]
set file [open $map_file w]
foreach clock {N P} {
    foreach enable {N P} {
        puts $file "module \\\$_DFFE_${clock}${enable}_ (input C, D, E, output Q);"
        puts $file "  \\\$_DFF_${clock}_ _TECHMAP_REPLACE_ (.C(C), .D(D), .Q(Q));"
        puts $file "endmodule"
        foreach reset {N P} {
            foreach value {0 1} {
                set flop ${clock}${reset}${value}
                puts $file "module \\\$_DFFE_${flop}${enable}_ (input C, R, D, E, output Q);"
                puts $file "  \\\$_DFF_${flop}_ _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));"
                puts $file "endmodule"
                foreach kind {SDFFE SDFFCE} {
                    puts $file "module \\\$_${kind}_${flop}${enable}_ (input C, R, D, E, output Q);"
                    puts $file "  \\\$_SDFF_${flop}_ _TECHMAP_REPLACE_ (.C(C), .R(R), .D(D), .Q(Q));"
                    puts $file "endmodule"
                }
            }
        }
    }
}
close $file
techmap -map $map_file
select -assert-none $enable_registers
eval $mapping
tee -q -o [file join $out mapped_enables_active.json] stat -json {*}$stat_libs
eval $flattening
tee -q -o [file join $out flat_enables_active.json] stat -json {*}$stat_libs
