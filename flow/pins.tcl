proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

proc macro_box {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    set dbu [[ord::get_db_block] getDefUnits]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

set core [[ord::get_db_block] getCoreArea]
set core_y0 [expr {[$core yMin] / double([[ord::get_db_block] getDefUnits])}]
set core_x1 [expr {[$core xMax] / double([[ord::get_db_block] getDefUnits])}]
set north_bottom [lindex [macro_box u_reasm.u_bank_h3.u_macro] 1]
set fifo_channel_y0 [lindex [macro_box u_egress.u_fifo_lo.u_macro] 3]
set fifo_channel_y1 [lindex [macro_box u_egress.u_fifo_hi.u_macro] 1]
set buffer_x [lindex [macro_box u_deframe_h.u_buffer.u_macro] 0]

# symbols west beside the cancellers
set_io_pin_constraint -pin_names [port_names {sym_*}] \
    -region left:[expr {$core_y0 + 20}]-[expr {$north_bottom - 20}]

# egress east at the channel of the egress macros
set_io_pin_constraint -pin_names [port_names {egr_* clk_egr rst_egr_n}] \
    -region right:[expr {$fifo_channel_y0 - 40}]-[expr {$fifo_channel_y1 + 40}]

# registers, test, core clocks and resets south
set_io_pin_constraint -pin_names [port_names {axi_* test_*}] \
    -region bottom:[expr {$buffer_x - 200}]-[expr {$core_x1 - 20}]
set_io_pin_constraint -pin_names [port_names {clk_core clk_axi rst_core_n rst_axi_n}] \
    -region bottom:[expr {$buffer_x - 300}]-[expr {$buffer_x - 200}]
