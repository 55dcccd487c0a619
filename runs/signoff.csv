name,figure,value
bwe,bench_engine_width,4
bwe,bench_id_cycles,64
bwe,bench_id_cycles_bf,64
bwe,cell_area_um2,6429.18
bwe,core_area_um2,29273.8
bwe,cycles_per_id,64
bwe,cycles_per_id_bf,64
bwe,die_area_um2,30815.4
bwe,excepted_endpoints,162
bwe,exceptions,9
bwe,hold_slack_ns,0.005201
bwe,max_delays_ns,1
bwe,period_ns,1
bwe,power_mw,47.2237
bwe,setup_slack_ns,0.028295
bwe,synth_cells,32501
bwe,timed_endpoints,43039
bwe,wire_length_um,347598
bwe_1100,bench_engine_width,4
bwe_1100,bench_id_cycles,63.98
bwe_1100,bench_id_cycles_bf,64.07
bwe_1100,cell_area_um2,6887.55
bwe_1100,core_area_um2,29273.8
bwe_1100,cycles_per_id,63.98
bwe_1100,cycles_per_id_bf,64.07
bwe_1100,die_area_um2,30815.4
bwe_1100,excepted_endpoints,162
bwe_1100,exceptions,9
bwe_1100,hold_slack_ns,0.006544
bwe_1100,max_delays_ns,0.909
bwe_1100,period_ns,0.909
bwe_1100,power_mw,51.7743
bwe_1100,setup_slack_ns,0.023637
bwe_1100,synth_cells,38317
bwe_1100,timed_endpoints,43039
bwe_1100,wire_length_um,329018
bwe_1100_r05,bench_engine_width,4
bwe_1100_r05,bench_id_cycles,63.98
bwe_1100_r05,bench_id_cycles_bf,63.98
bwe_1100_r05,bench_peak_from_ns,131.19
bwe_1100_r05,bench_peak_to_ns,2826.99
bwe_1100_r05,cell_area_um2,6870.66
bwe_1100_r05,core_area_um2,29273.8
bwe_1100_r05,cycles_per_id,63.98
bwe_1100_r05,cycles_per_id_bf,63.98
bwe_1100_r05,die_area_um2,30815.4
bwe_1100_r05,excepted_endpoints,166
bwe_1100_r05,exceptions,9
bwe_1100_r05,hold_slack_ns,0.00566
bwe_1100_r05,max_delays_ns,0.909
bwe_1100_r05,period_ns,0.909
bwe_1100_r05,power_mw,56.9002
bwe_1100_r05,setup_slack_ns,0.017132
bwe_1100_r05,synth_cells,38301
bwe_1100_r05,timed_endpoints,43051
bwe_1100_r05,wire_length_um,327670
bwe_eco1,bench_engine_width,4
bwe_eco1,bench_id_cycles,64
bwe_eco1,bench_id_cycles_bf,64
bwe_eco1,cell_area_um2,6433.89
bwe_eco1,core_area_um2,29273.8
bwe_eco1,cycles_per_id,64
bwe_eco1,cycles_per_id_bf,64
bwe_eco1,die_area_um2,30815.4
bwe_eco1,excepted_endpoints,162
bwe_eco1,exceptions,9
bwe_eco1,hold_slack_ns,0.005201
bwe_eco1,max_delays_ns,1
bwe_eco1,period_ns,1
bwe_eco1,power_mw,47.2263
bwe_eco1,setup_slack_ns,0.028295
bwe_eco1,synth_cells,32319
bwe_eco1,timed_endpoints,43039
bwe_eco1,wire_length_um,348961
bwe_eco2,bench_engine_width,4
bwe_eco2,bench_id_cycles,64
bwe_eco2,bench_id_cycles_bf,64
bwe_eco2,cell_area_um2,6516.17
bwe_eco2,core_area_um2,29273.8
bwe_eco2,cycles_per_id,64
bwe_eco2,cycles_per_id_bf,64
bwe_eco2,die_area_um2,30815.4
bwe_eco2,excepted_endpoints,162
bwe_eco2,exceptions,9
bwe_eco2,hold_slack_ns,0.005201
bwe_eco2,max_delays_ns,1
bwe_eco2,period_ns,1
bwe_eco2,power_mw,47.2272
bwe_eco2,setup_slack_ns,0.028287
bwe_eco2,synth_cells,32494
bwe_eco2,timed_endpoints,43039
bwe_eco2,wire_length_um,349369
bwe_r04,bench_engine_width,4
bwe_r04,bench_id_cycles,64
bwe_r04,bench_id_cycles_bf,64
bwe_r04,bench_peak_from_ns,133.75
bwe_r04,bench_peak_to_ns,3094
bwe_r04,cell_area_um2,6961.47
bwe_r04,core_area_um2,29273.8
bwe_r04,cycles_per_id,64
bwe_r04,cycles_per_id_bf,64
bwe_r04,die_area_um2,30815.4
bwe_r04,excepted_endpoints,166
bwe_r04,exceptions,9
bwe_r04,hold_slack_ns,0.00622
bwe_r04,max_delays_ns,1
bwe_r04,period_ns,1
bwe_r04,power_mw,51.8636
bwe_r04,setup_slack_ns,0.050987
bwe_r04,synth_cells,37953
bwe_r04,timed_endpoints,43051
bwe_r04,wire_length_um,326984
bwe_spare,bench_engine_width,4
bwe_spare,bench_id_cycles,64
bwe_spare,bench_id_cycles_bf,64
bwe_spare,cell_area_um2,6516.17
bwe_spare,core_area_um2,29273.8
bwe_spare,cycles_per_id,64
bwe_spare,cycles_per_id_bf,64
bwe_spare,die_area_um2,30815.4
bwe_spare,excepted_endpoints,162
bwe_spare,exceptions,9
bwe_spare,hold_slack_ns,0.005201
bwe_spare,max_delays_ns,1
bwe_spare,period_ns,1
bwe_spare,power_mw,47.2272
bwe_spare,setup_slack_ns,0.028287
bwe_spare,synth_cells,32319
bwe_spare,timed_endpoints,43039
bwe_spare,wire_length_um,349337
