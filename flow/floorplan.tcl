source [file join [file dirname [info script]] setup.tcl]

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_verilog [file join $build 1_synth.v]
link_design octans_xpf
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width 0.48
set row_height 3.78

# synthesized area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sg13g2_dfrbpq* [$master getName]]} {
            incr flops
        }
    }
}

# outline
# Utilization counts cells over the core less the macros. The cells are taken at their size after
# scan (a scan flop is 14.5 um2 larger), the clock tree and repair (about 17% more).
set scan_growth 14.515
set repair_growth 1.17
set utilization 0.56
set aspect 1.6
set final_cell_area [expr {($cell_area + $flops * $scan_growth) * $repair_growth}]
set core_area [expr {$macro_area + $final_cell_area / $utilization}]
if {[info exists ::env(FLOW_CORE_SIZE)] && $::env(FLOW_CORE_SIZE) ne ""} {
    lassign $::env(FLOW_CORE_SIZE) core_width core_height
} else {
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_area / $core_width}]
}
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "outline: cells %.0f um2 (%d flops), %.0f um2 projected, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $flops $final_cell_area $macro_area $core_width $core_height]

# tracks
# The kit's cells sit on 0.48 um columns and 0.42 um rows, so every routing layer gets that grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro arrangement
set channel 80.0
set fifo_channel 60.0

proc snap {value pitch origin} {
    return [expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch origin} {
    return [expr {$origin + ceil(($value - $origin) / $pitch - 1e-6) * $pitch}]
}

# Every signal pin of these macros is a Metal2 rectangle 0.26 um high on the macro's lower edge. In R0
# that edge lies on a row boundary and so on a horizontal track. Mirrored, the pins end up on the
# upper edge, which misses the 0.42 um track grid (the router then finds no access point on the grid
# for them, DRT-0418), so a mirrored macro is raised by the amount that centres a track in its pins.
set pin_height 0.26
set track_pitch 0.42
proc pin_track_offset {name orientation} {
    global pin_height track_pitch
    if {$orientation ne "MX"} {
        return 0.0
    }
    lassign [macro_size $name] width height
    set centre [expr {fmod($height - $pin_height / 2.0, $track_pitch)}]
    return [expr {round(fmod($track_pitch - $centre, $track_pitch) / 0.005) * 0.005}]
}

proc put_macro {name x y orientation} {
    global site_width row_height core_x0 core_y0
    set x [snap $x $site_width $core_x0]
    set y [expr {[snap $y $row_height $core_y0] + [pin_track_offset $name $orientation]}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    return [list $x $y]
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

lassign [macro_size u_reasm.u_bank_h0.u_macro] bank_width bank_height
lassign [macro_size u_deframe_h.u_buffer.u_macro] buffer_width buffer_height
lassign [macro_size u_egress.u_fifo_lo.u_macro] fifo_width fifo_height
# Two macros side by side stand 4.8 um apart, and one above another at least 3.2 um: the kit's n-well
# and buried-layer rules (NW.b1, NBL.c, NBL.d) need 3.2 um between the wells at the macros' edges,
# which r20 broke in its 0.8 um gaps.
set macro_gap_x 4.8
set macro_gap_y 3.2
set second_x [snap_up [expr {$core_x0 + $bank_width + $macro_gap_x}] $site_width $core_x0]
set banks_x1 [expr {$second_x + $bank_width}]

# No signal layer crosses a bank row north-south, so each inner row gets crossings of bare routing,
# one between its two banks and one at its west end, which nets between a channel and the middle band
# take instead of going round through the mouth at the east end. The rows in them are cut, so no cell
# stands there.
set crossing_x 36.0
set inner_west_x [snap_up [expr {$core_x0 + $crossing_x}] $site_width $core_x0]
set inner_east_x [snap_up [expr {$inner_west_x + $bank_width + $crossing_x}] $site_width $core_x0]

# north band
# The H banks stand in two rows along the north edge with their pins facing across one channel. The
# inner row leaves the east end open, so the channel drains south into the merge and egress logic.
# The H deframe buffer closes the outer row at the east edge and faces the same channel.
set outer_y [snap [expr {$core_y1 - $bank_height}] $row_height $core_y0]
set inner_y [snap [expr {$outer_y - $channel - $bank_height}] $row_height $core_y0]
put_macro u_reasm.u_bank_h0.u_macro $core_x0 $outer_y R0
put_macro u_reasm.u_bank_h1.u_macro $second_x $outer_y R0
put_macro u_reasm.u_bank_h2.u_macro $inner_west_x $inner_y MX
put_macro u_reasm.u_bank_h3.u_macro $inner_east_x $inner_y MX
put_macro u_deframe_h.u_buffer.u_macro [expr {$core_x1 - $buffer_width}] \
    [snap [expr {$core_y1 - $buffer_height}] $row_height $core_y0] R0
set middle_top $inner_y

# south band
# The V banks mirror the H banks along the south edge. The register and test pins enter at the open
# east end of the outer row.
set inner_y [snap_up [expr {$core_y0 + $bank_height + $channel}] $row_height $core_y0]
put_macro u_reasm.u_bank_v0.u_macro $core_x0 $core_y0 MX
put_macro u_reasm.u_bank_v1.u_macro $second_x $core_y0 MX
put_macro u_reasm.u_bank_v2.u_macro $inner_west_x $inner_y R0
put_macro u_reasm.u_bank_v3.u_macro $inner_east_x $inner_y R0
set south_top [expr {$inner_y + $bank_height}]

# middle band
# The V deframe buffer stands back to back with the west end of the inner V row, its pins facing
# north, so that the open east end of the V channel is not closed by another macro. The egress pair is
# centred in the band with its own channel towards the egress ports. It stands 120 um off the east
# edge, because the merge logic between the two bank channels otherwise routes through it. The rest
# of the band holds the cancellers at the west and the merge and egress logic at the east.
set east_corridor 120.0
set buffer_y [snap_up [expr {$south_top + $macro_gap_y}] $row_height $core_y0]
put_macro u_deframe_v.u_buffer.u_macro $inner_west_x $buffer_y MX
set pair_height [expr {2 * $fifo_height + $fifo_channel}]
set fifo_x [expr {$core_x1 - $east_corridor - $fifo_width}]
set fifo_lo [put_macro u_egress.u_fifo_lo.u_macro $fifo_x \
    [expr {($south_top + $middle_top - $pair_height) / 2}] MX]
put_macro u_egress.u_fifo_hi.u_macro $fifo_x [snap_up [expr {[lindex $fifo_lo 1] + $fifo_height + $fifo_channel}] \
    $row_height $core_y0] R0

# keep-out
# Rows are cut one row and ten sites around every macro, which keeps cells off the macro pins.
# Row pieces under 100 um wide, in the gaps between macro columns, are dropped because no pair of
# TopMetal1 straps need cross them.
cut_rows -halo_width_x 4.8 -halo_width_y $row_height -row_min_width 100

# Metal1 keep-out around the macros
# The router ran Metal1 wires 0.21 um from the wide Metal1 band along the pin edge of the mirrored
# macros (M1.e, 17 markers in r43). No cell stands within a row of a macro, so Metal1 there carries
# no pin access.
set metal1 [[ord::get_db_tech] findLayer Metal1]
set keep_out [expr {round(1.0 * [$block getDefUnits])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        odb::dbObstruction_create $block $metal1 [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
            [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]
    }
}

source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2.0

# constants
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI

# scan flops
source [file join [file dirname [info script]] scan_replace.tcl]

write_db [file join $build 2_floorplan.odb]
