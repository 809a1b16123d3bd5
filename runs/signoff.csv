name,figure,value
sarmon,bench_latency_cycles,2050
sarmon,bench_tick_cycles,1068
sarmon,bench_workload_from_ns,1.60856e+06
sarmon,bench_workload_to_ns,2.0796e+06
sarmon,cell_area_um2,749409
sarmon,core_area_um2,3.5009e+06
sarmon,die_area_um2,6.5076e+06
sarmon,excepted_endpoints,5184
sarmon,exceptions,14
sarmon,hold_slack_ns,0.055892
sarmon,max_delays_ns,38
sarmon,multicycles,3
sarmon,period_ns,10
sarmon,power_mw,53.9156
sarmon,setup_slack_ns,0.700857
sarmon,synth_cells,36253
sarmon,timed_endpoints,44892
sarmon,wire_length_um,2.88219e+06
