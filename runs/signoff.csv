name,figure,value
rancagua_adc,bench_adc_cycles_per_output,8
rancagua_adc,bench_agc_latency_cycles,9
rancagua_adc,bench_idle_burst_end_ns,10513
rancagua_adc,bench_idle_burst_start_ns,7181
rancagua_adc,bench_idle_end_ns,3545
rancagua_adc,bench_idle_start_ns,213
rancagua_adc,bench_workload_end_ns,31198
rancagua_adc,bench_workload_start_ns,27556
rancagua_adc,cell_area_um2,8390.88
rancagua_adc,core_area_um2,19506.9
rancagua_adc,die_area_um2,20743.3
rancagua_adc,excepted_endpoints,1220
rancagua_adc,exceptions,38
rancagua_adc,hold_slack_ns,0.009344
rancagua_adc,max_delays_ns,13.833
rancagua_adc,period_ns,0.8333
rancagua_adc,power_mw,111.822
rancagua_adc,setup_slack_ns,0.023356
rancagua_adc,synth_cells,45031
rancagua_adc,timed_endpoints,75472
rancagua_adc,wire_length_um,264526
rancagua_adc_1g4,bench_adc_cycles_per_output,8
rancagua_adc_1g4,bench_agc_latency_cycles,9
rancagua_adc_1g4,bench_idle_burst_end_ns,9747
rancagua_adc_1g4,bench_idle_burst_start_ns,6891
rancagua_adc_1g4,bench_idle_end_ns,3061
rancagua_adc_1g4,bench_idle_start_ns,205
rancagua_adc_1g4,bench_workload_end_ns,30093
rancagua_adc_1g4,bench_workload_start_ns,26969
rancagua_adc_1g4,cell_area_um2,8436.79
rancagua_adc_1g4,core_area_um2,19506.9
rancagua_adc_1g4,die_area_um2,20743.3
rancagua_adc_1g4,excepted_endpoints,1216
rancagua_adc_1g4,exceptions,38
rancagua_adc_1g4,hold_slack_ns,0.004164
rancagua_adc_1g4,ir_drop_margin_pct,0.0944722
rancagua_adc_1g4,max_delays_ns,14.547
rancagua_adc_1g4,period_ns,0.7142
rancagua_adc_1g4,power_mw,124.545
rancagua_adc_1g4,setup_slack_ns,0.01763
rancagua_adc_1g4,synth_cells,45287
rancagua_adc_1g4,timed_endpoints,74785
rancagua_adc_1g4,wire_length_um,268865
rancagua_adc_eco1,bench_adc_cycles_per_output,8
rancagua_adc_eco1,bench_agc_latency_cycles,9
rancagua_adc_eco1,bench_idle_burst_end_ns,10513
rancagua_adc_eco1,bench_idle_burst_start_ns,7181
rancagua_adc_eco1,bench_idle_end_ns,3545
rancagua_adc_eco1,bench_idle_start_ns,213
rancagua_adc_eco1,bench_workload_end_ns,31198
rancagua_adc_eco1,bench_workload_start_ns,27556
rancagua_adc_eco1,cell_area_um2,8391.66
rancagua_adc_eco1,core_area_um2,19506.9
rancagua_adc_eco1,die_area_um2,20743.3
rancagua_adc_eco1,excepted_endpoints,1220
rancagua_adc_eco1,exceptions,38
rancagua_adc_eco1,hold_slack_ns,0.009425
rancagua_adc_eco1,max_delays_ns,13.833
rancagua_adc_eco1,period_ns,0.8333
rancagua_adc_eco1,power_mw,111.824
rancagua_adc_eco1,setup_slack_ns,0.023356
rancagua_adc_eco1,synth_cells,44871
rancagua_adc_eco1,timed_endpoints,75481
rancagua_adc_eco1,wire_length_um,264598
rancagua_adc_eco2,bench_adc_cycles_per_output,8
rancagua_adc_eco2,bench_agc_latency_cycles,9
rancagua_adc_eco2,bench_idle_burst_end_ns,10513
rancagua_adc_eco2,bench_idle_burst_start_ns,7181
rancagua_adc_eco2,bench_idle_end_ns,3545
rancagua_adc_eco2,bench_idle_start_ns,213
rancagua_adc_eco2,bench_workload_end_ns,31198
rancagua_adc_eco2,bench_workload_start_ns,27556
rancagua_adc_eco2,cell_area_um2,8247.77
rancagua_adc_eco2,core_area_um2,19506.9
rancagua_adc_eco2,die_area_um2,20743.3
rancagua_adc_eco2,excepted_endpoints,1224
rancagua_adc_eco2,exceptions,40
rancagua_adc_eco2,hold_slack_ns,0.009766
rancagua_adc_eco2,max_delays_ns,13.833
rancagua_adc_eco2,period_ns,0.8333
rancagua_adc_eco2,power_mw,103.36
rancagua_adc_eco2,setup_slack_ns,0.02674
rancagua_adc_eco2,standard_cell_power_mw,26.6296
rancagua_adc_eco2,synth_cells,42139
rancagua_adc_eco2,timed_endpoints,75529
rancagua_adc_eco2,wire_length_um,243826
rancagua_adc_lp,bench_adc_cycles_per_output,8
rancagua_adc_lp,bench_agc_latency_cycles,9
rancagua_adc_lp,bench_idle_burst_end_ns,10513
rancagua_adc_lp,bench_idle_burst_start_ns,7181
rancagua_adc_lp,bench_idle_end_ns,3545
rancagua_adc_lp,bench_idle_start_ns,213
rancagua_adc_lp,bench_workload_end_ns,31198
rancagua_adc_lp,bench_workload_start_ns,27556
rancagua_adc_lp,cell_area_um2,8130.74
rancagua_adc_lp,core_area_um2,19506.9
rancagua_adc_lp,die_area_um2,20743.3
rancagua_adc_lp,excepted_endpoints,1220
rancagua_adc_lp,exceptions,38
rancagua_adc_lp,hold_slack_ns,0.008576
rancagua_adc_lp,max_delays_ns,13.833
rancagua_adc_lp,period_ns,0.8333
rancagua_adc_lp,power_mw,103.442
rancagua_adc_lp,setup_slack_ns,0.030445
rancagua_adc_lp,standard_cell_power_mw,26.707
rancagua_adc_lp,synth_cells,42010
rancagua_adc_lp,timed_endpoints,75523
rancagua_adc_lp,wire_length_um,242144
rancagua_adc_spare,bench_adc_cycles_per_output,8
rancagua_adc_spare,bench_agc_latency_cycles,9
rancagua_adc_spare,bench_idle_burst_end_ns,10513
rancagua_adc_spare,bench_idle_burst_start_ns,7181
rancagua_adc_spare,bench_idle_end_ns,3545
rancagua_adc_spare,bench_idle_start_ns,213
rancagua_adc_spare,bench_workload_end_ns,31198
rancagua_adc_spare,bench_workload_start_ns,27556
rancagua_adc_spare,cell_area_um2,8247.77
rancagua_adc_spare,core_area_um2,19506.9
rancagua_adc_spare,die_area_um2,20743.3
rancagua_adc_spare,excepted_endpoints,1220
rancagua_adc_spare,exceptions,38
rancagua_adc_spare,hold_slack_ns,0.009766
rancagua_adc_spare,max_delays_ns,13.833
rancagua_adc_spare,period_ns,0.8333
rancagua_adc_spare,power_mw,103.353
rancagua_adc_spare,setup_slack_ns,0.026742
rancagua_adc_spare,standard_cell_power_mw,26.6226
rancagua_adc_spare,synth_cells,42010
rancagua_adc_spare,timed_endpoints,75523
rancagua_adc_spare,wire_length_um,243463
