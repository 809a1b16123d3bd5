name,figure,value
sarmon,bench_latency_cycles,2050
sarmon,bench_tick_cycles,1068
sarmon,bench_workload_from_ns,4.25032e+06
sarmon,bench_workload_to_ns,4.578e+06
sarmon,cell_area_um2,775333
sarmon,core_area_um2,3.5009e+06
sarmon,die_area_um2,6.5076e+06
sarmon,excepted_endpoints,7518
sarmon,exceptions,16
sarmon,hold_slack_ns,0.061932
sarmon,max_delays_ns,38
sarmon,multicycles,3
sarmon,period_ns,10
sarmon,power_mw,99.9177
sarmon,setup_slack_ns,0.779186
sarmon,synth_cells,38143
sarmon,timed_endpoints,59624
sarmon,wire_length_um,3.07037e+06
sarmon4,bench_latency_cycles,2050
sarmon4,bench_tick_cycles,927
sarmon4,bench_workload_from_ns,7.01512e+06
sarmon4,bench_workload_to_ns,7.3428e+06
sarmon4,cell_area_um2,848932
sarmon4,core_area_um2,3.6431e+06
sarmon4,die_area_um2,6.70292e+06
sarmon4,excepted_endpoints,7586
sarmon4,exceptions,16
sarmon4,hold_slack_ns,0.070074
sarmon4,max_delays_ns,38
sarmon4,multicycles,3
sarmon4,period_ns,10
sarmon4,power_mw,115.251
sarmon4,setup_slack_ns,0.193121
sarmon4,synth_cells,44074
sarmon4,timed_endpoints,62596
sarmon4,wire_length_um,3.31349e+06
sarmon_eco,bench_latency_cycles,2050
sarmon_eco,bench_tick_cycles,1068
sarmon_eco,bench_workload_from_ns,4.25032e+06
sarmon_eco,bench_workload_to_ns,4.578e+06
sarmon_eco,cell_area_um2,758973
sarmon_eco,core_area_um2,3.5009e+06
sarmon_eco,die_area_um2,6.5076e+06
sarmon_eco,excepted_endpoints,8438
sarmon_eco,exceptions,16
sarmon_eco,hold_slack_ns,0.056534
sarmon_eco,max_delays_ns,38
sarmon_eco,multicycles,3
sarmon_eco,period_ns,10
sarmon_eco,power_mw,100.11
sarmon_eco,setup_slack_ns,1.0912
sarmon_eco,synth_cells,36264
sarmon_eco,timed_endpoints,59860
sarmon_eco,wire_length_um,2.95433e+06
sarmon_eco_scan,bench_latency_cycles,2050
sarmon_eco_scan,bench_tick_cycles,1068
sarmon_eco_scan,bench_workload_from_ns,4.25032e+06
sarmon_eco_scan,bench_workload_to_ns,4.578e+06
sarmon_eco_scan,cell_area_um2,758973
sarmon_eco_scan,core_area_um2,3.5009e+06
sarmon_eco_scan,die_area_um2,6.5076e+06
sarmon_eco_scan,excepted_endpoints,7202
sarmon_eco_scan,exceptions,16
sarmon_eco_scan,hold_slack_ns,0.056327
sarmon_eco_scan,max_delays_ns,38
sarmon_eco_scan,multicycles,3
sarmon_eco_scan,period_ns,10
sarmon_eco_scan,power_mw,100.125
sarmon_eco_scan,setup_slack_ns,1.09314
sarmon_eco_scan,synth_cells,36590
sarmon_eco_scan,timed_endpoints,59028
sarmon_eco_scan,wire_length_um,2.95677e+06
sarmon_lp,bench_latency_cycles,2050
sarmon_lp,bench_tick_cycles,1068
sarmon_lp,bench_workload_from_ns,4.25032e+06
sarmon_lp,bench_workload_to_ns,4.578e+06
sarmon_lp,cell_area_um2,722772
sarmon_lp,core_area_um2,3.5009e+06
sarmon_lp,core_power_mw,34.1501
sarmon_lp,die_area_um2,6.5076e+06
sarmon_lp,excepted_endpoints,7366
sarmon_lp,exceptions,16
sarmon_lp,hold_slack_ns,0.080375
sarmon_lp,max_delays_ns,38
sarmon_lp,multicycles,3
sarmon_lp,period_ns,10
sarmon_lp,power_mw,83.5277
sarmon_lp,setup_slack_ns,0.126792
sarmon_lp,synth_cells,30982
sarmon_lp,timed_endpoints,60032
sarmon_lp,wire_length_um,2.8415e+06
