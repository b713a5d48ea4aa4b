source [file join [file dirname [info script]] backend_setup.tcl]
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
    dict set switches $half [list $clock_pin $core_pins [[$block findInst $prefix.u_gate_b.u_cell] findITerm CLK]]
}

# clock gate outputs
# The kit's only scan clock gate slews about 0.17 ns at 39 fF, so a gate drives at most four clock
# pins itself (design review DR-19). The tree builder gives every gated net a root buffer of its own
# beside the gate (59 um away at most on the r58 trials), so each gate drives that one buffer; the
# count after the tree below fails the stage otherwise. The port B switch gates are balanced by hand
# below and left alone.
proc gate_sinks {gate} {
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    lmap iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {set iterm} else continue
    }
}

# register trees
# The kit's fanout limit of 8 binds the tree too, so leaf clusters hold 8 sinks at most. Buffers
# stand 300 um apart on the trunks and clusters span up to 80 um, and the tree builder adds no dummy
# loads: on the placement of r58 that gave a tree of 1,549 sg13g2_buf_8 (36,537 um2) with clk_core
# at 2.08 to 2.73 ns at the slow corner, where 100 um, 50 um and dummy loads gave 2,063 buffers and
# loads and 2.92 to 3.56 ns, and a root of sg13g2_buf_16 put that cell on every trunk (runs/r58_tree.rst).
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 80 \
    -distance_between_buffers 300 -dont_use_dummy_load -apply_ndr none -repair_clock_nets
set gates 0
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && ![string match *u_fifo_* [$inst getName]]} {
        incr gates
        set loads [llength [gate_sinks $inst]]
        if {$loads > 4} {
            puts "cts: [$inst getName] drives $loads clock pins"
            incr crowded
        }
    }
}
puts "cts: $gates clock gates, $crowded of them drive more than four clock pins after the tree"
if {$crowded > 0} {
    error "cts: a clock gate drives more than four clock pins (design review DR-19)"
}

# macro branch
# A buffer beside each macro drives its clock pins, buffers at the middle of each group of up to
# eight macros drive those, and a root buffer at the port drives the groups.
set pin_box [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set root_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set root_y [expr {[[$block getCoreArea] yMin] + 8 * $dbu}]

proc clock_buffer {name master input x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set macro_root [clock_buffer clk_core_macro sg13g2_buf_8 $core_net $root_x $root_y]
set leaves {}
set macro_pins [dict create]
foreach iterm $macro_clock_pins {
    dict lappend macro_pins [$iterm getInst] $iterm
}
set index 0
dict for {macro pins} $macro_pins {
    set macro_box [$macro getBBox]
    set pin_box [[lindex $pins 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
        set y [expr {[$macro_box yMin] - 8 * $dbu}]
    } else {
        set y [expr {[$macro_box yMax] + 4 * $dbu}]
    }
    set leaf [clock_buffer clk_core_macro_leaf_$index sg13g2_buf_4 [[$macro_root findITerm X] getNet] $x $y]
    foreach iterm $pins {
        $iterm connect [[$leaf findITerm X] getNet]
    }
    lappend leaves [list $x $y $leaf]
    incr index
}
# Leaves are grouped by the channel they stand in, since no clock net may cross a bank row, and a
# channel's group buffer stands at the channel's east end, where its net from the root enters.
proc macro_channel {x y} {
    set block [ord::get_db_block]
    foreach {name outer inner} {
        h u_reasm.u_bank_h0.u_macro u_reasm.u_bank_h3.u_macro
        v u_reasm.u_bank_v0.u_macro u_reasm.u_bank_v3.u_macro
    } {
        set outer_box [[$block findInst $outer] getBBox]
        set inner_box [[$block findInst $inner] getBBox]
        set y0 [expr {min([$outer_box yMax], [$inner_box yMax])}]
        set y1 [expr {max([$outer_box yMin], [$inner_box yMin])}]
        if {$x < [$inner_box xMax] && $y > $y0 && $y < $y1} {
            return [list $name [expr {[$inner_box xMax] - 20 * [$block getDefUnits]}] [expr {($y0 + $y1) / 2}]]
        }
    }
    return {}
}
set groups [dict create]
foreach leaf [lsort -integer -index 0 $leaves] {
    set channel [macro_channel {*}[lrange $leaf 0 1]]
    dict lappend groups [expr {$channel eq "" ? "open" : [lindex $channel 0]}] $leaf
}
set group 0
dict for {room members} $groups {
    set channel [macro_channel {*}[lrange [lindex $members 0] 0 1]]
    if {$channel ne ""} {
        set nearest [list 0 {*}[lrange $channel 1 2]]
    } else {
        set center_x [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 0}]] / [llength $members]}]
        set center_y [expr {[tcl::mathop::+ {*}[lmap leaf $members {lindex $leaf 1}]] / [llength $members]}]
        # the group buffer stands at the leaf nearest the middle, which is outside every macro
        set nearest [lindex [lsort -real -index 0 [lmap leaf $members {
            list [expr {hypot([lindex $leaf 0] - $center_x, [lindex $leaf 1] - $center_y)}] {*}$leaf
        }]] 0]
    }
    if {[llength $members] > 8} {
        error "cts: [llength $members] macro leaves in $room, more than a buffer may drive"
    }
    set buffer [clock_buffer clk_core_macro_group_$group sg13g2_buf_8 [[$macro_root findITerm X] getNet] \
        [lindex $nearest 1] [lindex $nearest 2]]
    foreach leaf $members {
        set input [[lindex $leaf 2] findITerm A]
        $input disconnect
        $input connect [[$buffer findITerm X] getNet]
    }
    incr group
}
# Each switch drives B_CLK from a buffer at its output, ahead of the read registers' tree, and takes
# clk_core from the port, since its read registers come 0.9 ns after B_CLK and must still meet the
# core registers.
dict for {half pins} $switches {
    lassign $pins clock_pin core_pins egress_pin
    set mux [$block findInst u_egress.u_fifo_$half.u_clock_mux]
    lassign [$mux getLocation] x y
    set tap [clock_buffer port_b_clock_$half sg13g2_buf_4 [[$mux findITerm X] getNet] $x $y]
    $clock_pin connect [[$tap findITerm X] getNet]
    # The gate's clk_egr input leaves the tree and takes a buffer of its own from the port, so that
    # delay put in for the egress registers reaches every one of them: on r55 the tree hung the gate
    # on its root buffer together with the gated egress outputs, which that delay then skipped and
    # left 0.6 ns early (sign-off's port skew of clk_egr). It stays on the tree while the tree is
    # built, since the tree builder reaches the read registers through it (taken off before, they
    # hung on the multiplexer unbuffered).
    $egress_pin disconnect
    set egress [clock_buffer port_b_egress_$half sg13g2_buf_8 [[$block findBTerm clk_egr] getNet] $x $y]
    $egress_pin connect [[$egress findITerm X] getNet]
    set core [clock_buffer port_b_core_$half sg13g2_buf_8 $core_net $x $y]
    foreach iterm $core_pins {
        $iterm connect [[$core findITerm X] getNet]
    }
}
repair_clock_nets
join_regions
detailed_placement -max_displacement {1500 300}

# clock arrivals
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Path ends live only until the next search, so each latency is read at once.
proc macro_latency {corner} {
    set times {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set data_pin [get_pins [$inst getName]/A_ADDR\[0\]]
        set sum 0.0
        foreach side {min max} {
            set end [lindex [find_timing_paths -to $data_pin -path_delay $side -scenes $corner] 0]
            if {$end eq ""} {
                error "cts: no timing path ends at [$inst getName]/A_ADDR\[0\]"
            }
            set sum [expr {$sum + [$end target_clk_delay] * 1e9}]
        }
        lappend times [expr {$sum / 2}]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc root_loads {clock skip} {
    set pins {}
    foreach iterm [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ni $skip} {
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

# Delay goes in as a chain between a clock net and some of its loads, one cell at a time, with delay
# cells while much is missing and buffers for the rest, until the measured arrival is within 50 ps.
proc delay_branch {name loads measure needed {location {}}} {
    global root_x root_y dbu
    if {$location eq ""} {
        set location [list [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}]]
    }
    set start [{*}$measure]
    set added 0
    while {[set missing [expr {$needed - ([{*}$measure] - $start)}]] > 0.05} {
        if {$added == 24} {
            error "cts: $name still misses $missing ns after $added cells"
        }
        # A delay cell gives 0.8 to 1.0 ns at the slow corner there, so it goes in only where more
        # than that is missing (one for 0.5 ns overshot by 0.48 ns in a trial of r60).
        set cell [expr {$missing > 1.0 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_2"}]
        # The first cell drives the branch's loads, so with more than four it is a buffer of the
        # tree's size: a delay cell on 33 clock pins slewed 1.5 ns in a trial of r59.
        if {$added == 0 && [llength $loads] > 4} {
            set cell sg13g2_buf_8
        }
        set net [expr {[llength $loads] > 1 ? [list -net [get_nets -of_objects [lindex $loads 0]]] : {}}]
        insert_buffer -buffer_cell $cell {*}$net -load_pins $loads -location $location \
            -buffer_name ${name}_$added -net_name ${name}_net
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
        set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        incr added
        estimate_parasitics -placement
    }
    puts [format "cts: %s, %d cells for %.3f ns" $name $added [expr {[{*}$measure] - $start}]]
}

# macro offset
# The offset is set at the root, by delay on the register side when the macros are not early
# enough, or on the macro side when they are too early.
set macro_offset 0.9
set missing [expr {$macro_offset - ([mean_clock_arrival clk_core slow] - [macro_latency slow])}]
if {$missing > 0.05} {
    delay_branch clk_core_register_delay [root_loads clk_core [list $macro_root]] \
        {mean_clock_arrival clk_core slow} $missing
} elseif {$missing < -0.05} {
    delay_branch clk_core_macro_delay [get_pins clk_core_macro/A] {macro_latency slow} [expr {-$missing}]
}

# clk_axi against clk_core
# The two clocks are synchronous, so their registers must meet at the same mean arrival.
set axi_gap [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_axi slow]}]
if {$axi_gap > 0.05} {
    delay_branch clk_axi_delay [root_loads clk_axi {}] {mean_clock_arrival clk_axi slow} $axi_gap
} elseif {$axi_gap < -0.05} {
    delay_branch clk_core_delay [root_loads clk_core {}] {mean_clock_arrival clk_core slow} [expr {-$axi_gap}]
}

# port B switch balance
# B_CLK must lead the registers that drive port B, since the macro holds its inputs 0.66 ns after
# the clock at the slow corner. Its read registers stand at the mean of the registers around them.
# Both are set at the slow corner before the switch's generated clocks exist, so every arrival is a
# master clock's own (several corners mix a generated clock's latency).
proc switch_arrival {pins clock corner} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        foreach end [find_timing_paths -to $pin -path_delay max -scenes $corner -group_path_count 8 -endpoint_path_count 8] {
            if {![$end is_path_delay] && [get_name [$end target_clk]] eq $clock} {
                set sum [expr {$sum + [$end target_clk_delay] * 1e9}]
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "cts: no $clock path ends at [get_full_name [lindex $pins 0]]"
    }
    return [expr {$sum / $count}]
}
proc read_registers {half} {
    get_pins -of_objects [get_cells u_egress.u_fifo_$half.b_rdata*] -filter "name == D"
}
proc port_b_clock {half clock} {
    switch_arrival [get_pins u_egress.u_fifo_$half.u_macro/B_ADDR*] $clock slow
}
proc read_register_clock {half clock} {
    switch_arrival [read_registers $half] $clock slow
}
proc egress_arrival {} {
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock [get_clocks clk_egr] -edge_triggered -data_pins] -filter "name == D"] {
        if {![string match *.b_rdata* [get_full_name $pin]]} {
            lappend pins $pin
        }
    }
    set step [expr {max(1, [llength $pins] / 100)}]
    set sample {}
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        lappend sample [lindex $pins $index]
    }
    switch_arrival $sample clk_egr slow
}
proc tap_lead {half} {
    expr {[read_register_clock $half clk_egr] - [port_b_clock $half clk_egr]}
}
# the instance on a clock's port net that leads to a pin
proc root_branch {clock pin} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    set iterm [sta::sta_to_db_pin $pin]
    while {[$iterm getNet] ne $port_net} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            error "cts: [get_full_name $pin] is not reached from $clock"
        }
        set iterm [lindex [lmap input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {set input} else continue
        }] 0]
    }
    return [$iterm getInst]
}
# The lead is that of the macro branch, since both ports of the macros hold their inputs alike (0.77 ns
# at the slow corner behind a 0.57 ns register and wire on r48's first tree, which a 0.35 ns lead
# missed by 0.07 ns).
set port_b_lead 0.9
set switch_tolerance 0.1
proc switch_location {half} {
    global block dbu
    lmap value [[$block findInst u_egress.u_fifo_$half.u_clock_mux] getLocation] {expr {$value / double($dbu)}}
}
# B_CLK's lead over each half's read registers
foreach half {hi lo} {
    set prefix u_egress.u_fifo_$half
    set missing [expr {$port_b_lead - [tap_lead $half]}]
    if {$missing > 0.05} {
        set loads [lmap iterm [[[[$block findInst $prefix.u_clock_mux] findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "port_b_clock_$half"} continue
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        delay_branch port_b_read_delay_$half $loads [list tap_lead $half] $missing [switch_location $half]
    }
}
# The egress registers follow the later half's read registers, since the port budgets of clk_egr
# follow its mean arrival; this is done once for both halves before each half's switch is delayed to
# the egress registers, since a half balanced first was left 0.49 ns early by the other (r60 trial).
set missing [expr {max([read_register_clock hi clk_egr], [read_register_clock lo clk_egr]) - [egress_arrival]}]
if {$missing > $switch_tolerance} {
    set gates [lmap other {hi lo} {root_branch clk_egr [get_pins u_egress.u_fifo_$other.u_gate_b.u_cell/CLK]}]
    set pin_box [[lindex [[$block findBTerm clk_egr] getBPins] 0] getBBox]
    set core_box [$block getCoreArea]
    set margin [expr {8 * $dbu}]
    set port [list \
        [expr {min(max([$pin_box xMin], [$core_box xMin] + $margin), [$core_box xMax] - $margin) / double($dbu)}] \
        [expr {min(max([$pin_box yMin], [$core_box yMin] + $margin), [$core_box yMax] - $margin) / double($dbu)}]]
    delay_branch clk_egr_register_delay [root_loads clk_egr $gates] egress_arrival $missing $port
}
foreach half {hi lo} {
    set prefix u_egress.u_fifo_$half
    set location [switch_location $half]
    set missing [expr {[egress_arrival] - [read_register_clock $half clk_egr]}]
    if {$missing > $switch_tolerance} {
        delay_branch port_b_egress_delay_$half [get_pins $prefix.u_gate_b.u_cell/CLK] \
            [list read_register_clock $half clk_egr] $missing $location
    }
    set missing [expr {[mean_clock_arrival clk_core slow] - [read_register_clock $half clk_core]}]
    if {$missing < -$switch_tolerance} {
        puts [format "cts: port B %s read registers %.3f ns after the core registers" $half [expr {-$missing}]]
    } elseif {$missing > $switch_tolerance} {
        delay_branch port_b_core_delay_$half [get_pins [list $prefix.u_gate_alt.u_cell/CLK $prefix.u_clock_mux/A1]] \
            [list read_register_clock $half clk_core] $missing $location
    }
    # The memory test takes clk_core through the multiplexer's other input, past the gate and the OR.
    set_case_analysis 1 [get_ports test_mbist_mode]
    set missing [expr {[mean_clock_arrival clk_core slow] - [read_register_clock $half clk_core]}]
    if {$missing > $switch_tolerance} {
        delay_branch port_b_test_delay_$half [get_pins $prefix.u_clock_mux/A1] \
            [list read_register_clock $half clk_core] $missing $location
    }
    set_case_analysis 0 [get_ports test_mbist_mode]
    puts [format "cts: port B %s at the slow corner, egress registers %.3f ns, read registers %.3f ns, B_CLK %.3f ns (clk_egr), core registers %.3f ns, read registers %.3f ns (clk_core)" \
        $half [egress_arrival] [read_register_clock $half clk_egr] [port_b_clock $half clk_egr] \
        [mean_clock_arrival clk_core slow] [read_register_clock $half clk_core]]
}

# constraints after the tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc

free_scan_enable

# repair at both corners
estimate_parasitics -placement
report_corners "after the tree"

# The scan enable reaches every scan flop, and the placer left it unbuffered while case analysis held
# it constant, so electrical repair runs again with it free.
repair_design -max_wire_length $max_wire_length
repair_clock_slew

set hold_cells_before [llength [get_cells -quiet hold*]]
repair_timing -setup -repair_tns 100 -max_passes 200
remove_rebuffer_runs
join_regions
detailed_placement -max_displacement {1500 300}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering
leave_switched_clocks_out_of_hold
repair_timing -hold -hold_margin 0.05 -allow_setup_violations
join_regions
detailed_placement -max_displacement {1500 300}
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_corners "after repair"
set hold_cells [expr {[llength [get_cells -quiet hold*]] - $hold_cells_before}]
puts "cts: $hold_cells hold delay cells"
foreach corner $corners {
    set register_mean [mean_clock_arrival clk_core $corner]
    set macro_mean [macro_latency $corner]
    puts [format "cts: %s clk_core registers %.3f ns, macros %.3f ns, offset %.3f ns, clk_axi registers %.3f ns" \
        $corner $register_mean $macro_mean [expr {$register_mean - $macro_mean}] [mean_clock_arrival clk_axi $corner]]
}
report_clock_latency -clocks [get_clocks {clk_core clk_axi clk_egr}] -scenes slow > [file join $reports cts_latency.txt]
report_clock_latency -clocks [get_clocks {clk_core clk_axi clk_egr}] -scenes fast >> [file join $reports cts_latency.txt]
report_clock_skew -setup -scenes slow > [file join $reports cts_skew.txt]
report_clock_skew -hold -scenes fast >> [file join $reports cts_skew.txt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports cts_electrical.txt]
report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded > [file join $reports cts_setup.txt]
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded > [file join $reports cts_hold.txt]

write_db [file join $build 5_cts.odb]
