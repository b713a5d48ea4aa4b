yosys -import

set build $::env(FLOW_BUILD)
file mkdir [file join $build reports]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    lappend macro_libs $sram/lib/${macro}_slow_1p08V_125C.lib
}

# kit cells and macros as black boxes
read_liberty -lib $cell_lib
foreach lib $macro_libs {
    read_liberty -lib $lib
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top octans_xpf {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top octans_xpf

# The units below the top stay apart until mapping is done, so that every cell name starts with its
# unit's instance name and placement can group the cells by unit.
setattr -mod -set keep_hierarchy 1 octans_xpf/t:* %M
synth -flatten -top octans_xpf -run :fine
# Yosys maps adders to ripple carry by default, which is far too slow for the canceller's sums.
synth -top octans_xpf -run fine:check -extra-map +/choices/kogge-stone.v

# register names follow their output nets, so that equivalence and scan see the RTL's names
splitnets -driver
yosys rename -wire t:$*DFF* t:$*dff*
opt_clean -purge

# clock gating
# Registers that share a clock and an enable are gated as a group by the kit's scan clock gate, which
# removes the hold multiplexer that the kit's enable-less flops need for each of them (doc/plan.rst,
# Clock gating). A synchronous reset or clear that outranks the enable is first folded into D and the
# enable, so that a gated register still takes its reset value (design review DR-16). Synchronizer
# stages, the reset release registers, the port B clock switch of the egress wrappers with its
# handshake, the registers that take port B read data or drive port B, and every register that a
# crossing entry names as a synchronizer's source keep their multiplexer (DR-17).
set flop_types {-cell {$_DFF_P_} 01 -cell {$_DFF_PN?_} 01 -cell {$_DFFE_PP_} 01 -cell {$_DFFE_PN?P_} 01}
dfflegalize {*}$flop_types
select -set ungated {*}{
    xpf_sram_tp_256x32*/* xpf_reset_*/* xpf_sync*/*
    xpf_egress*/landing_data* xpf_egress*/landing_flags* xpf_egress*/b_addr* xpf_egress*/b_ren*
    xpf_egress*/stop_request* xpf_egress*/stopped* xpf_egress*/write_gray* xpf_egress*/length_gray*
    xpf_egress*/read_gray* xpf_egress*/length_rd_gray*
}
tee -o [file join $build reports clock_gate_excluded.txt] select -list @ungated {t:$_DFFE_*} %i
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFF_PN?_} 01 @ungated
set gate_group_min 4
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -min_net_size $gate_group_min
# Each new gate is named by the registers it serves: clock_gate_<register>, with a number where two
# groups share a register name. Its test enable is joined to test_scan_en once the units are flat.
set listing [file join $build clock_gate_list.txt]
tee -q -o $listing select -list {t:sg13g2_slgcp_1} {n:*clockgate*} %i
set new_gates {}
set file [open $listing]
foreach line [split [read $file] \n] {
    if {[string match *clockgate* $line]} {
        lappend new_gates $line
    }
}
close $file
set taken [dict create]
set gate_table {}
foreach gate $new_gates {
    set slash [string first / $gate]
    set module [string range $gate 0 [expr {$slash - 1}]]
    set cell [string range $gate [expr {$slash + 1}] end]
    tee -q -o $listing select -list $gate %x:+\[GCLK\] %x:+\[C\] {t:$_DFF*} %i
    set file [open $listing]
    set registers [lsort [lmap line [split [string trim [read $file]] \n] {
        regsub {\$_DFF.*$} [string range $line [expr {[string first / $line] + 1}] end] {}
    }]]
    close $file
    if {[llength $registers] < $gate_group_min} {
        error "synth: $gate serves [llength $registers] registers"
    }
    set base [regsub -all {[^A-Za-z0-9_]} [regsub {\[.*$} [lindex $registers 0] {}] _]
    set name clock_gate_$base
    set index 0
    while {[dict exists $taken $module/$name]} {
        set name clock_gate_${base}_[incr index]
    }
    dict set taken $module/$name 1
    yosys cd $module
    yosys rename $cell $name
    yosys cd ..
    lappend gate_table [list $module $name [llength $registers]]
}
set file [open [file join $build reports clock_gates.txt] w]
puts $file "# module gate registers, from flow/synth.tcl"
foreach row $gate_table {
    puts $file [join $row " "]
}
close $file
puts "synth: [llength $gate_table] clock gates inserted"

# flip-flops
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
    sg13g2_dlygate4sd3_1 sg13g2_antennanp}
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt
setundef -zero

# logic
# ABC maps for delay without inserting buffers, so that the cell count is the logic alone.
# Fanout is buffered by the placer's repair instead.
set constraints [file join $build abc.constr]
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -liberty $cell_lib {*}$dont_use_args -constr $constraints -D 7353 \
    -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"
yosys rename -enumerate -pattern g%_ t:*
setattr -mod -unset keep_hierarchy *
flatten
splitnets
opt_clean -purge

# test enable of the gates inserted above
yosys cd octans_xpf
tee -q -o $listing select -list {t:sg13g2_slgcp_1} {n:*clock_gate_*} %i
set file [open $listing]
set joined 0
foreach line [split [string trim [read $file]] \n] {
    set cell [string range $line [expr {[string first / $line] + 1}] end]
    connect -port $cell SCE test_scan_en
    incr joined
}
close $file
yosys cd ..
if {$joined != [llength $gate_table]} {
    error "synth: $joined gate test enables joined for [llength $gate_table] gates"
}

# constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o [file join $build reports synth_check.txt] check -mapped -assert
tee -o [file join $build reports synth_stat.txt] stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.v]
