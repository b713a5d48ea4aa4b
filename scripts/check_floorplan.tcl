set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/4_place.odb"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

set failures 0
proc verdict {ok name figure} {
    global failures
    if {!$ok} {
        incr failures
    }
    puts [format "%s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $figure]
}

proc flow_text {file} {
    set channel [open flow/$file]
    set text [read $channel]
    close $channel
    return $text
}

proc flow_setting {file name} {
    if {![regexp -line "^\\s*set $name (\\S+)" [flow_text $file] -> value]} {
        error "flow/$file sets no $name"
    }
    return $value
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# liberty for the shift-mode constants
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDefUnits]
puts "database: $odb_file"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.6) <= 0.08}] aspect \
    [format "die %.2f x %.2f um, %.3f:1 east-west (1.6 +-0.08)" [um [$die dx]] [um [$die dy]] $aspect]
set planned_aspect [flow_setting floorplan.tcl aspect]
set planned_utilization [flow_setting floorplan.tcl utilization]
verdict [expr {$planned_aspect == 1.6 && $planned_utilization == 0.56}] settings \
    "floorplan.tcl sizes the core at aspect $planned_aspect and utilization $planned_utilization"

# cell areas
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
set plain_flops 0
set release_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![regexp {decap|fill} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend scan_flops $inst
        } elseif {[$master isSequential] && ![regexp {gcp} [$master getName]]} {
            incr plain_flops
            # the local release registers of the core reset stay out of the chains
            if {[string match u_release_* [$inst getName]]} {
                incr release_flops
            }
        }
    }
}

# synthesized area
set synth_file [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : [file join [file dirname $odb_file] 1_synth.v]}]
set channel [open $synth_file]
set synth_area 0.0
set synth_flops 0
foreach {line name} [regexp -all -inline -line {^\s*(sg13g2_\w+)\s} [read $channel]] {
    set master [[ord::get_db] findMaster $name]
    set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isSequential] && ![regexp {gcp} $name]} {
        incr synth_flops
    }
}
close $channel
if {$synth_flops != $plain_flops + [llength $scan_flops]} {
    error "$synth_file has $synth_flops flops and $odb_file [expr {$plain_flops + [llength $scan_flops]}], so they are not one design"
}

# utilization
# The floorplan sizes the core for the synthesized area grown by its scan and repair factors. Repair at
# placement spends part of that growth, so the projected final area is that budget, or the placed area
# with scan where placement has already overrun it. The tolerance of 2 points covers the spread of 15
# to 20% that the tree and repair have added on this kit.
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
set scan_growth [flow_setting floorplan.tcl scan_growth]
set repair_growth [flow_setting floorplan.tcl repair_growth]
set budget [expr {($synth_area + $synth_flops * $scan_growth) * $repair_growth}]
set scanned [expr {$cell_area + ($plain_flops - $release_flops) * $scan_growth}]
set projected [expr {100.0 * max($budget, $scanned) / $free_area}]
verdict [expr {abs($projected - 56.0) <= 2.0}] utilization [format \
    "%.1f%% projected, target 56 +-2 (%.1f%% placed, %.0f um2 with scan against a budget of %.0f um2 over %.0f um2)" \
    $projected [expr {100.0 * $cell_area / $free_area}] $scanned $budget $free_area]

# macros
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni {R0 MX}} {
        lappend bad "[$inst getName] [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "[$inst getName] outside the core"
    }
}
verdict [expr {[llength $macros] == 12 && $bad eq ""}] macros \
    "[llength $macros] of 12 in R0 or MX inside the core[join [linsert $bad 0 {}] {, }]"

# keep-out
set row_height [flow_setting floorplan.tcl row_height]
if {![regexp {cut_rows -halo_width_x (\S+) -halo_width_y (\S+)} [flow_text floorplan.tcl] -> halo_x halo_y]} {
    error "flow/floorplan.tcl cuts no rows around the macros"
}
set halo_x [expr [string map [list \$row_height $row_height] $halo_x]]
set halo_y [expr [string map [list \$row_height $row_height] $halo_y]]
set intruders {}
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round($halo_x * $dbu)}]
    set y0 [expr {[$box yMin] - round($halo_y * $dbu)}]
    set x1 [expr {[$box xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach cell $cells {
        set cell_box [$cell getBBox]
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            lappend intruders "[$cell getName] at [$inst getName]"
        }
    }
}
verdict [expr {$intruders eq ""}] keep-out [format "%d cells within %.2f x %.2f um of a macro %s" \
    [llength $intruders] $halo_x $halo_y [lrange $intruders 0 2]]

# arrangement
proc boxes {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getBBox]
        }
    }
    return $found
}

proc edge {boxes side extreme} {
    if {$boxes eq ""} {
        return 0
    }
    return [tcl::mathfunc::$extreme {*}[lmap box $boxes {$box $side}]]
}

set h_banks [boxes u_reasm.u_bank_h*]
set v_banks [boxes u_reasm.u_bank_v*]
set fifos [boxes u_egress.*]
set edge_gap [expr {round(2 * $halo_y * $dbu)}]
set north_ok [expr {[llength $h_banks] == 4 && [llength $v_banks] == 4 && [llength $fifos] == 2
    && [edge $h_banks yMax max] >= [$core yMax] - $edge_gap
    && [edge $h_banks yMin min] >= [edge $fifos yMax max]}]
verdict $north_ok north [format "H banks from %.1f to %.1f um (core top %.1f), egress macros up to %.1f um" \
    [um [edge $h_banks yMin min]] [um [edge $h_banks yMax max]] [um [$core yMax]] [um [edge $fifos yMax max]]]
set south_ok [expr {[llength $v_banks] == 4
    && [edge $v_banks yMin min] <= [$core yMin] + $edge_gap
    && [edge $v_banks yMax max] <= [edge $fifos yMin min]}]
verdict $south_ok south [format "V banks from %.1f to %.1f um (core bottom %.1f), egress macros from %.1f um" \
    [um [edge $v_banks yMin min]] [um [edge $v_banks yMax max]] [um [$core yMin]] [um [edge $fifos yMin min]]]

# The bank channels drain east, so every bank ends at least 400 um short of the east core edge.
set mouth [expr {[$core xMax] - [edge [concat $h_banks $v_banks] xMax max]}]
set east_ok [expr {[llength $fifos] == 2 && [llength [boxes u_deframe_*]] == 2
    && [edge $fifos xMax min] >= [$core xMax] - round(140.0 * $dbu)
    && $mouth >= round(400.0 * $dbu)}]
verdict $east_ok east [format "egress macros from %.1f um to within %.1f um of the east core edge, bank channels open %.1f um" \
    [um [edge $fifos xMin min]] [um [expr {[$core xMax] - [edge $fifos xMax min]}]] [um $mouth]]

# pin sides
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set name [$bterm getName]
    switch -regexp $name {
        {^sym_} {set want west}
        {^(egr_|clk_egr$|rst_egr_n$)} {set want east}
        default {set want south}
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend misplaced "$name unplaced"
        continue
    }
    set box [$bterm getBBox]
    set distances [dict create \
        west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
    set side [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
    if {$side ne $want} {
        lappend misplaced "$name $side"
    }
}
verdict [expr {$misplaced eq "" && $signal_pins > 0}] pins \
    "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins on their side [lrange $misplaced 0 4]"

# routing layers
set top_level [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
set settings {}
set wrong {}
foreach file [glob flow/*.tcl] {
    foreach line [split [flow_text [file tail $file]] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)} $line -> arguments]} {
            foreach {option range} $arguments {
                lappend settings "[file tail $file] $option $range"
                if {$range ne "Metal1-Metal5"} {
                    lappend wrong "[file tail $file] $option $range"
                }
            }
        }
    }
}
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    foreach shape [odb::getWireShapes $wire] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
            lappend high [$net getName]
            break
        }
    }
}
set layers_ok [expr {$settings ne "" && $wrong eq "" && $high eq ""
    && [$block getMinRoutingLayer] == 1 && [$block getMaxRoutingLayer] == $top_level}]
verdict $layers_ok layers "database levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer] (Metal5 is\
    $top_level), [llength $settings] flow settings[expr {$wrong eq "" ? "" : " ($wrong)"}], [llength $high] signal pins or nets above Metal5"

# scan flops
verdict [expr {$plain_flops == $release_flops && [llength $scan_flops] > 0}] scan-flops \
    "[llength $scan_flops] scan flops, $plain_flops plain flops ($release_flops core release registers, which stay out of the chains)"

# shift mode
set_case_analysis 1 [get_ports {test_mode test_scan_en}]
set_case_analysis 0 [get_ports test_mbist_mode]

proc value {inst pin} {
    set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
    return [expr {$sta_pin eq "" ? "X" : [sta::pin_sim_logic_value $sta_pin]}]
}

# Clock inputs of a cell in shift mode. A clock gate whose enables are held low passes nothing, and a
# mux with a constant select passes only the selected input.
proc clock_inputs {inst} {
    if {[$inst findITerm GATE] ne "NULL"} {
        if {[value $inst GATE] eq "0" && ([$inst findITerm SCE] eq "NULL" || [value $inst SCE] eq "0")} {
            return {}
        }
        return CLK
    }
    if {[$inst findITerm S] ne "NULL" && [value $inst S] in {0 1}} {
        return [expr {[value $inst S] ? "A1" : "A0"}]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && [value $inst $pin] ni {0 1}} {
            lappend inputs $pin
        }
    }
    return $inputs
}

proc clock_ports {net {depth 0}} {
    global clock_memo
    if {[info exists clock_memo($net)]} {
        return $clock_memo($net)
    }
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [[$inst getMaster] isBlock] || $depth > 40} {
            continue
        }
        foreach pin [clock_inputs $inst] {
            set input_net [[$inst findITerm $pin] getNet]
            if {$input_net ne "NULL"} {
                lappend ports {*}[clock_ports $input_net [expr {$depth + 1}]]
            }
        }
    }
    set clock_memo($net) [lsort -unique $ports]
    return $clock_memo($net)
}

# scan loads of a net, through the buffers and delay cells that repair may add
proc scan_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
            continue
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads $inst
        } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[scan_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match test_scan_out* [$bterm getName]]} {
            lappend loads [$bterm getName]
        }
    }
    return $loads
}

# chains
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
    if {$net ne "NULL" && [lsearch -not -glob [scan_loads $net] test_scan_*] >= 0} {
        set stitched 1
    }
}
if {!$stitched} {
    puts "note: no scan input reaches a flop, so the database is from before stitching and only the scan flops are checked"
} else {
    set on_chains 0
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "test_scan_in\[$chain\]"] getNet]
        set flops {}
        set domains {}
        set problem ""
        while {$problem eq ""} {
            set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
            set load [lindex $loads 0]
            if {[llength $loads] == 1 && $load eq "test_scan_out\[$chain\]"} {
                break
            } elseif {[llength $loads] != 1 || [string match test_scan_* $load]} {
                set problem "broken after [llength $flops] flops ([llength $loads] scan loads)"
            } elseif {$load in $flops} {
                set problem "loops at [$load getName]"
            } else {
                lappend flops $load
                lappend domains {*}[clock_ports [[$load findITerm CLK] getNet]]
                set net [[$load findITerm Q] getNet]
            }
        }
        set domains [lsort -unique $domains]
        if {$problem eq "" && [llength $domains] != 1} {
            set problem "clocked from [expr {$domains eq "" ? "no port" : [join $domains { and }]}]"
        }
        if {$problem eq "" && [string match *meta* [[lindex $flops end] getName]]} {
            set problem "ends on the synchronizer stage [[lindex $flops end] getName]"
        }
        incr on_chains [llength $flops]
        verdict [expr {$problem eq ""}] chain$chain \
            "[llength $flops] flops[expr {$problem eq "" ? " on $domains" : ", $problem"}]"
    }
    verdict [expr {$on_chains == [llength $scan_flops]}] chains "$on_chains of [llength $scan_flops] scan flops on the eight chains"
}

puts [expr {$failures == 0 ? "check_floorplan: PASS" : "check_floorplan: FAIL ($failures)"}]
exit [expr {$failures > 0}]
