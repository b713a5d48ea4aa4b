# clock periods by mode
if {$mode eq "shift"} {
    set core_period 40.0
    set axi_period 40.0
    set egress_period 40.0
} else {
    set core_period 7.353
    set axi_period 14.706
    set egress_period 8.0
}

# Setup uncertainty is 3% of the period, rounded up to the next picosecond.
proc setup_uncertainty {period} {
    return [expr {ceil(30.0 * $period - 1e-6) / 1000.0}]
}

# clk_core
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_axi
# Rising edges coincide with every other clk_core edge, so the default
# synchronous relation of two clocks from time zero is the real one.
create_clock -name clk_axi -period $axi_period -waveform [list 0 [expr {$axi_period / 2}]] [get_ports clk_axi]
set_clock_uncertainty -setup [setup_uncertainty $axi_period] [get_clocks clk_axi]
set_clock_uncertainty -hold 0.05 [get_clocks clk_axi]

# clk_egr
create_clock -name clk_egr -period $egress_period [get_ports clk_egr]
set_clock_uncertainty -setup [setup_uncertainty $egress_period] [get_clocks clk_egr]
set_clock_uncertainty -hold 0.05 [get_clocks clk_egr]

set core_side_clocks {clk_core}
set egress_side_clocks {clk_egr}

# port B switch of the egress macros
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    if {$mode eq "func"} {
        foreach half {lo hi} {
            set switch_out [get_pins u_egress.u_fifo_$half.u_clock_mux/X]
            # Both clocks pass the switch, so each gets its own copy behind it. The copies are made only
            # after the tree because two clocks on one pin stop the tree builder (CTS-0114).
            create_generated_clock -name clk_egr_b_$half -source [get_ports clk_egr] -master_clock clk_egr \
                -combinational -add $switch_out
            # copy of clk_core behind the same switch
            create_generated_clock -name clk_core_b_$half -source [get_ports clk_core] -master_clock clk_core \
                -combinational -add $switch_out
            set_clock_uncertainty -setup [setup_uncertainty $egress_period] [get_clocks clk_egr_b_$half]
            set_clock_uncertainty -setup [setup_uncertainty $core_period] [get_clocks clk_core_b_$half]
            set_clock_uncertainty -hold 0.05 [get_clocks [list clk_egr_b_$half clk_core_b_$half]]
            lappend core_side_clocks clk_core_b_$half
            lappend egress_side_clocks clk_egr_b_$half
        }
        # The switch puts exactly one of the two clocks on port B at a time.
        set_clock_groups -logically_exclusive \
            -group [get_clocks {clk_egr_b_lo clk_egr_b_hi}] \
            -group [get_clocks {clk_core_b_lo clk_core_b_hi}]
    }
    set_propagated_clock [all_clocks]
}
