name,figure,value
tenaya_dls,bench_bist_cycles,2567
tenaya_dls,bench_front_latency,6
tenaya_dls,bench_front_row_cycles,3843
tenaya_dls,bench_peak_from_ns,1808.45
tenaya_dls,bench_peak_to_ns,41249.1
tenaya_dls,bench_row_cycles,482
tenaya_dls,cell_area_um2,12474.2
tenaya_dls,core_area_um2,62915.7
tenaya_dls,die_area_um2,63202
tenaya_dls,excepted_endpoints,898
tenaya_dls,exceptions,28
tenaya_dls,hold_slack_ns,0.002307
tenaya_dls,max_delays_ns,20.909
tenaya_dls,period_ns,0.909
tenaya_dls,power_mw,120.884
tenaya_dls,setup_slack_ns,0.002522
tenaya_dls,synth_cells,80519
tenaya_dls,timed_endpoints,96149
tenaya_dls,wire_length_um,554020
tenaya_dls_eco1,bench_bist_cycles,2567
tenaya_dls_eco1,bench_front_latency,6
tenaya_dls_eco1,bench_front_row_cycles,3843
tenaya_dls_eco1,bench_row_cycles,482
tenaya_dls_eco1,cell_area_um2,12449.2
tenaya_dls_eco1,core_area_um2,62915.7
tenaya_dls_eco1,die_area_um2,63202
tenaya_dls_eco1,excepted_endpoints,880
tenaya_dls_eco1,exceptions,28
tenaya_dls_eco1,hold_slack_ns,0.002953
tenaya_dls_eco1,max_delays_ns,20.909
tenaya_dls_eco1,period_ns,0.909
tenaya_dls_eco1,power_mw,97.1913
tenaya_dls_eco1,setup_slack_ns,0.014415
tenaya_dls_eco1,synth_cells,79978
tenaya_dls_eco1,timed_endpoints,96136
tenaya_dls_eco1,wire_length_um,557699
