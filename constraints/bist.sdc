set mode bist
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc

# scan and reset bypass off
set_case_analysis 0 [get_ports {test_mode test_scan_en}]
# memory test owns the macros, so port B runs on clk_core
set_case_analysis 1 [get_ports test_mbist_mode]

source $constraints_dir/interfaces.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
