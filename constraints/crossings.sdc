# clk_egr crossings
# Every path between clk_egr and the core clocks passes a Gray pointer or a two-stage synchronizer.
# The bound keeps the pointer bits within one core period of each other.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $core_side_clocks] -to [get_clocks $egress_side_clocks]
# no hold check across an asynchronous crossing
set_false_path -hold -from [get_clocks $core_side_clocks] -to [get_clocks $egress_side_clocks]
# the same bound from clk_egr back to the core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks $egress_side_clocks] -to [get_clocks $core_side_clocks]
# no hold check across an asynchronous crossing
set_false_path -hold -from [get_clocks $egress_side_clocks] -to [get_clocks $core_side_clocks]
