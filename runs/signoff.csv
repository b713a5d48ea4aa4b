name,figure,value
octans_xpf,bench_busy_from_ns,190866
octans_xpf,bench_busy_to_ns,506210
octans_xpf,bench_cycles,69738
octans_xpf,bench_payload_mbps,649.4
octans_xpf,cell_area_um2,875227
octans_xpf,core_area_um2,2.61313e+06
octans_xpf,die_area_um2,2.68573e+06
octans_xpf,excepted_endpoints,1710
octans_xpf,exceptions,15
octans_xpf,hold_slack_ns,0.033288
octans_xpf,max_delays_ns,47.353
octans_xpf,period_ns,7.353
octans_xpf,power_mw,56.708
octans_xpf,setup_slack_ns,0.026621
octans_xpf,synth_cells,43283
octans_xpf,timed_endpoints,52918
octans_xpf,wire_length_um,3.79274e+06
