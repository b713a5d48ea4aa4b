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

set dbu [[ord::get_db_block] getDefUnits]
set core [[ord::get_db_block] getCoreArea]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set middle_y0 [lindex [macro_box u_reasm.u_bank_v2.u_macro] 3]
set middle_y1 [lindex [macro_box u_reasm.u_bank_h2.u_macro] 1]
set fifo_channel_y0 [lindex [macro_box u_egress.u_fifo_lo.u_macro] 3]
set fifo_channel_y1 [lindex [macro_box u_egress.u_fifo_hi.u_macro] 1]
set south_x0 [lindex [macro_box u_reasm.u_bank_v1.u_macro] 2]

# symbols west beside the cancellers
set_io_pin_constraint -pin_names [port_names {sym_*}] \
    -region left:[expr {$middle_y0 + 20}]-[expr {$middle_y1 - 20}]

# egress east at the channel of the egress macros
set_io_pin_constraint -pin_names [port_names {egr_* clk_egr rst_egr_n}] \
    -region right:[expr {$fifo_channel_y0 - 40}]-[expr {$fifo_channel_y1 + 40}]

# registers, test, core clocks and resets south, east of the outer V row
set_io_pin_constraint -pin_names [port_names {clk_core clk_axi rst_core_n rst_axi_n}] \
    -region bottom:[expr {$south_x0 + 20}]-[expr {$south_x0 + 80}]
set_io_pin_constraint -pin_names [port_names {axi_* test_*}] \
    -region bottom:[expr {$south_x0 + 80}]-[expr {$core_x1 - 20}]
