set mode func
set constraints_dir [file dirname [file normalize [info script]]]
source $constraints_dir/clocks.sdc

# functional mode, memory test idle
set_case_analysis 0 [get_ports {test_mode test_scan_en test_mbist_mode}]

source $constraints_dir/interfaces.sdc
source $constraints_dir/crossings.sdc
source $constraints_dir/derates.sdc
