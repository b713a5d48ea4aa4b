# Tree trial: the tree stage of commit 63b2d31 up to the tree builder (macro clock pins and the port B
# switch taken off the tree, and a buffer after every clock gate with more than four clock pins unless
# NO_GATE_BUFFER is set), then clock_tree_synthesis with the arguments in CTS_ARGS, and the figures of
# runs/r58_tree.rst: tree cells and area, slack at both corners before any balancing or repair, register
# clock arrivals per clock at the slow corner, hold violators at each corner (those on scan inputs apart),
# the worst register clock-pin slew at the slow corner, and the clock gates with more than four loads.
#   CTS_ARGS="..." OUTDB=<file.odb> FLOW_BUILD=<build with 4_place.odb> openroad -no_init -exit -threads 3 scripts/tree_trial.tcl
source flow/backend_setup.tcl
load_stage 4_place.odb
set block [ord::get_db_block]

# macro clock pins
# The macros take clk_core about 0.9 ns ahead of the registers, which covers most of the 1.05 ns of
# hold at their data pins. Their clock pins are taken off the net here, so that the tree is built
# for the registers alone, and hung on a branch of their own at the root afterwards.
set core_net [[$block findBTerm clk_core] getNet]
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach name {A_CLK A_BIST_CLK B_BIST_CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        if {[$iterm getNet] ne $core_net} {
            error "[$inst getName]/$name is not on clk_core"
        }
        $iterm disconnect
        lappend macro_clock_pins $iterm
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins left out of the tree"

# port B switches
# The two gates and the OR of each switch are moved to its multiplexer beside the macro's B_CLK pin,
# since the placer left them 390 um away and the OR slewed 1.3 ns there (r47). B_CLK and the switch's
# clk_core inputs leave the tree and are balanced by hand below. The tree builder balanced B_CLK for
# clk_core behind the multiplexer, which put it 1.16 ns after the egress registers on r47.
set dbu [$block getDefUnits]
set switches [dict create]
foreach half {hi lo} {
    set prefix u_egress.u_fifo_$half
    set macro [$block findInst $prefix.u_macro]
    set clock_pin [$macro findITerm B_CLK]
    set pin_box [$clock_pin getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [[$macro getBBox] yMin] < [[$macro getBBox] yMax] - [$pin_box yMax]} {
        set y [expr {[[$macro getBBox] yMin] - 8 * $dbu}]
    } else {
        set y [expr {[[$macro getBBox] yMax] + 4 * $dbu}]
    }
    foreach name {u_clock_mux u_clock_or u_gate_b.u_cell u_gate_alt.u_cell} {
        [$block findInst $prefix.$name] setLocation $x $y
        set x [expr {$x - 6 * $dbu}]
    }
    set mux [$block findInst $prefix.u_clock_mux]
    set core_pins [list [$mux findITerm A1] [[$block findInst $prefix.u_gate_alt.u_cell] findITerm CLK]]
    foreach iterm $core_pins {
        if {[$iterm getNet] ne $core_net} {
            error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on clk_core"
        }
        $iterm disconnect
    }
    if {[$clock_pin getNet] ne [[$mux findITerm X] getNet]} {
        error "$prefix.u_macro/B_CLK is not on the switch output"
    }
    $clock_pin disconnect
    dict set switches $half [list $clock_pin $core_pins]
}

# clock gate outputs
# The kit's only scan clock gate slews about 0.17 ns at 39 fF, so a gate drives at most four register
# clock pins itself; a gate with more gets a buffer beside it that drives them, below which the tree
# is built (design review DR-19). The port B switch gates are balanced by hand below and left alone.
proc gate_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {set iterm} else continue
    }
}
set gate_buffers 0
set gates 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [string match *u_fifo_* [$inst getName]]} {
        continue
    }
    incr gates
    set sinks [gate_sinks $inst]
    if {[llength $sinks] <= 4 || [info exists ::env(NO_GATE_BUFFER)]} {
        continue
    }
    set name [string map {. _} [$inst getName]]_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect [[$inst findITerm GCLK] getNet]
    [$buffer findITerm X] connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr gate_buffers
}
puts "cts: $gates clock gates, $gate_buffers of them drive more than four clock pins through a buffer"

# register trees
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most.
set t0 [clock seconds]
puts "try: args $::env(CTS_ARGS)"
clock_tree_synthesis {*}$::env(CTS_ARGS)
puts "try: cts [expr {[clock seconds]-$t0}] s"
set tally [dict create]
set area 0.0
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {[regexp {^(clkbuf|clkload|delaybuf)} $n] || [string match *_buffer $n]} {
    set m [$inst getMaster]
    dict incr tally [$m getName]
    set area [expr {$area + [$m getWidth]*[$m getHeight]/1e6}]
  }
}
puts "try: tree cells [lsort -stride 2 $tally] area [format %.0f $area]"
set_propagated_clock [all_clocks]
free_scan_enable
estimate_parasitics -placement
report_corners "after the tree, before balancing and repair"
foreach c {clk_core clk_axi clk_egr} {
  set pins [get_pins -quiet [all_registers -clock [get_clocks $c] -edge_triggered -data_pins] -filter "name == D"]
  set v {}
  foreach p $pins { set e [lindex [find_timing_paths -to $p -path_delay max -scenes slow] 0]; if {$e ne ""} {lappend v [expr {[$e target_clk_delay]*1e9}]} }
  set v [lsort -real $v]; set n [llength $v]
  puts [format "try: %s slow n=%d min %.3f p5 %.3f mean %.3f p95 %.3f max %.3f" $c $n [lindex $v 0] [lindex $v [expr {$n/20}]] [expr {[tcl::mathop::+ {*}$v]/$n}] [lindex $v [expr {$n*19/20}]] [lindex $v end]]
}
set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -scenes fast]
set scd 0
foreach e $ends { if {[string match */SCD [get_full_name [$e pin]]]} {incr scd} }
puts "try: fast hold violators [llength $ends], on SCD $scd"
set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -scenes slow]
puts "try: slow hold violators [llength $ends]"
write_db $::env(OUTDB)
# worst transition at register clock pins, slow corner
set worst 0.0; set over 0; set n 0
foreach p [get_pins -of_objects [all_registers -edge_triggered] -filter "name == CLK"] {
  set s [get_property $p slew_max]
  incr n
  if {$s > $worst} {set worst $s}
  if {$s > 0.3} {incr over}
}
puts [format "try: clock pin slew slow worst %.3f, %d of %d over 0.3" $worst $over $n]
set big 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  set loads 0; set regs 0
  foreach it [$net getITerms] { if {[$it isInputSignal]} { incr loads; if {[[[$it getInst] getMaster] isSequential]} {incr regs} } }
  if {$regs > 4 || $loads > 4} {incr big}
}
puts "try: gates with more than four loads on GCLK: $big"
