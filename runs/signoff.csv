name,figure,value
octans_xpf,bench_busy_from_ns,190866
octans_xpf,bench_busy_to_ns,506210
octans_xpf,bench_cycles,69738
octans_xpf,bench_payload_mbps,649.4
octans_xpf,cell_area_um2,893541
octans_xpf,core_area_um2,2.61313e+06
octans_xpf,die_area_um2,2.68573e+06
octans_xpf,excepted_endpoints,1622
octans_xpf,exceptions,15
octans_xpf,hold_slack_ns,-1.11105
octans_xpf,max_delays_ns,47.353
octans_xpf,period_ns,7.353
octans_xpf,power_mw,77.0509
octans_xpf,setup_slack_ns,-15.2867
octans_xpf,synth_cells,46466
octans_xpf,timed_endpoints,50527
octans_xpf,wire_length_um,4.10584e+06
