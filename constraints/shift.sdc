set mode shift
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc

# scan shift through every chain
set_case_analysis 1 [get_ports {test_mode test_scan_en}]
# memory test idle
set_case_analysis 0 [get_ports test_mbist_mode]
# The tester holds every reset released while it shifts, and test_mode passes the reset pins
# straight to the flops.
set_case_analysis 1 [get_ports {rst_core_n rst_axi_n rst_egr_n}]

source $constraints_dir/interfaces.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
