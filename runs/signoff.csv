name,figure,value
octans_xpf,bench_busy_from_ns,190866
octans_xpf,bench_busy_to_ns,506210
octans_xpf,bench_cycles,69738
octans_xpf,bench_payload_mbps,649.4
octans_xpf,cell_area_um2,918894
octans_xpf,core_area_um2,2.61313e+06
octans_xpf,die_area_um2,2.68573e+06
octans_xpf,excepted_endpoints,1750
octans_xpf,exceptions,15
octans_xpf,hold_slack_ns,0.046107
octans_xpf,max_delays_ns,47.353
octans_xpf,period_ns,7.353
octans_xpf,power_mw,76.7068
octans_xpf,setup_slack_ns,0.095859
octans_xpf,synth_cells,47645
octans_xpf,timed_endpoints,52671
octans_xpf,wire_length_um,3.80805e+06
