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

# constants
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO

tee -o [file join $build reports synth_check.txt] check -mapped -assert
tee -o [file join $build reports synth_stat.txt] stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec [file join $build 1_synth.v]
