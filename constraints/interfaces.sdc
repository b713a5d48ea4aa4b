# drivers and loads at the block edge
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# symbols, west edge
set core_outside [at_mean_arrival clk_core]
set symbol_inputs [get_ports {sym_h_valid sym_h_i[*] sym_h_q[*] sym_v_valid sym_v_i[*] sym_v_q[*]}]
set_input_delay {*}$core_outside -max 2.9 $symbol_inputs
set_input_delay {*}$core_outside -min 0.0 $symbol_inputs

# egress stream, east edge
set egress_outside [at_mean_arrival clk_egr]
set_input_delay {*}$egress_outside -max 4.0 [get_ports egr_ready]
set_input_delay {*}$egress_outside -min 0.0 [get_ports egr_ready]
set egress_outputs [get_ports {egr_valid egr_data[*] egr_sof egr_eof egr_err}]
set_output_delay {*}$egress_outside -max 4.0 $egress_outputs
set_output_delay {*}$egress_outside -min 0.0 $egress_outputs

# registers and memory test, south edge
set axi_outside [at_mean_arrival clk_axi]
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready
    axi_arvalid axi_araddr[*] axi_rready test_mode test_scan_en test_mbist_mode test_mbist_start}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid
    axi_rdata[*] axi_rresp[*] test_mbist_done test_mbist_fail}]
set_input_delay {*}$axi_outside -max 7.3 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.3 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# scan chains, one clock each
# chains 0 to 5 on clk_core, 6 on clk_axi, 7 on clk_egr
set chain_clocks [list $core_outside $core_outside $core_outside $core_outside $core_outside $core_outside \
    $axi_outside $egress_outside]
foreach chain {0 1 2 3 4 5 6 7} outside $chain_clocks {
    set_input_delay {*}$outside -max 7.3 [get_ports test_scan_in[$chain]]
    set_input_delay {*}$outside -min 0.0 [get_ports test_scan_in[$chain]]
    set_output_delay {*}$outside -max 7.3 [get_ports test_scan_out[$chain]]
    set_output_delay {*}$outside -min 0.0 [get_ports test_scan_out[$chain]]
}
if {$mode ne "shift"} {
    # The chains carry data only while they shift, so their ports have no setup budget here.
    set_false_path -setup -from [get_ports test_scan_in[*]]
    # The scan outputs follow the last register of each chain, which nothing samples outside shift.
    set_false_path -setup -to [get_ports test_scan_out[*]]
}

# resets
# The resets are asserted asynchronously and released through a synchronizer in every domain, so
# they get a bound of one core period from the pin and no hold check.
set reset_ports [get_ports {rst_core_n rst_axi_n rst_egr_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_ports
# no hold check on an asynchronous reset
set_false_path -hold -from $reset_ports
