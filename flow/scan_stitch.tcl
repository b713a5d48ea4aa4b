# Eight scan chains, stitched by placement after global placement. Each chain stays in one clock
# domain as the shift mode sees it: chains 0 to 5 on clk_core, 6 on clk_axi, 7 on clk_egr. The
# clock of a flop is found by tracing its clock pin back to a port through clock gates and the egress
# clock switch, taking the branch that shift mode selects (test_mbist_mode low, scan enable high).

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc clock_port {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*gcp_* {set input CLK}
            sg13g2_mux2_* {set input A0}
            default {set input A}
        }
        set net [[$inst findITerm $input] getNet]
    }
    return ""
}

# flops by domain
set chain_clock {clk_core clk_core clk_core clk_core clk_core clk_core clk_axi clk_egr}
set domain_flops [dict create clk_core {} clk_axi {} clk_egr {}]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} {
        continue
    }
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain_flops $clock]} {
        error "scan: [$inst getName] is clocked from '$clock', which no chain takes"
    }
    dict lappend domain_flops $clock $inst
}

# serpentine order through bands 40 um high
proc serpentine_keyed {items} {
    global dbu
    set keyed {}
    foreach item $items {
        lassign $item x y
        set band [expr {int($y / (40.0 * $dbu))}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $item]
    }
    lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}
}

# The clock gate that drives a flop's clock pin, or "" for a flop on a free branch.
proc flop_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_*gcp_* [[[$iterm getInst] getMaster] getName]]} {
            return [[$iterm getInst] getName]
        }
    }
    return ""
}

# The flops behind one clock gate follow each other in a chain, at the place of their mean in the
# serpentine, so that shift passes between a gated branch and the rest of the tree only where a
# group begins or ends. Interleaved with free flops, every neighbour pair on two branches needed
# hold repair on its scan input (526 of 843 hold cells after the tree on r55).
proc serpentine {flops} {
    set groups [dict create]
    set units {}
    foreach inst $flops {
        set gate [flop_gate $inst]
        if {$gate eq ""} {
            lappend units [list {*}[$inst getLocation] [list $inst]]
        } else {
            dict lappend groups $gate $inst
        }
    }
    dict for {gate members} $groups {
        set xs [lmap inst $members {lindex [$inst getLocation] 0}]
        set ys [lmap inst $members {lindex [$inst getLocation] 1}]
        set ordered [lmap item [serpentine_keyed [lmap inst $members {list {*}[$inst getLocation] $inst}]] {lindex $item 2}]
        lappend units [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] \
            [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] $ordered]
    }
    set ordered {}
    foreach unit [serpentine_keyed $units] {
        lappend ordered {*}[lindex $unit 2]
    }
    return $ordered
}

# A chain must not end on the first stage of a synchronizer, so such a flop is moved off the end.
proc settle_end {flops} {
    set last [expr {[llength $flops] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        if {![string match *meta* [[lindex $flops $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "scan: a chain holds only synchronizer first stages"
    }
    set tail [lindex $flops $index]
    return [concat [lreplace $flops $index $index] [list $tail]]
}

# split the core domain into six chains of equal length
set chains {}
set core_flops [serpentine [dict get $domain_flops clk_core]]
set core_count [llength $core_flops]
for {set chain 0} {$chain < 6} {incr chain} {
    set first [expr {$chain * $core_count / 6}]
    set last [expr {($chain + 1) * $core_count / 6 - 1}]
    lappend chains [lrange $core_flops $first $last]
}
lappend chains [serpentine [dict get $domain_flops clk_axi]]
lappend chains [serpentine [dict get $domain_flops clk_egr]]

# stitch
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < 8} {incr chain} {
    set flops [settle_end [lindex $chains $chain]]
    set scan_in [$block findBTerm "test_scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "test_scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SCD] connect $previous
        # a flop that only drives its Q_N gets a net on Q for the chain
        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
    }

    # scan-out port buffer, placed at the port, in place of the RTL's constant driver
    set scan_out [$block findBTerm "test_scan_out\[$chain\]"]
    set port_net [odb::dbNet_create $block "test_scan_out_$chain"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    puts [format "scan: chain %d on %s, %d flops, ends at %s" $chain [lindex $chain_clock $chain] \
        [llength $flops] [[lindex $flops end] getName]]
}

# constant drivers left without a load
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $inst
    }
}

foreach net [$block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
