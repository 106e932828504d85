name,figure,value
analyzer,bench_cycles,39266
analyzer,bench_event_latency_cycles,9
analyzer,bench_ring_bits_per_cycle,384
analyzer,bench_samples_per_cycle,8
analyzer,bench_stim_latency_cycles,2
analyzer,bench_traffic_end_ns,40282
analyzer,bench_traffic_start_ns,32948
analyzer,cell_area_um2,4243.87
analyzer,core_area_um2,11175.6
analyzer,die_area_um2,11639.8
analyzer,excepted_endpoints,0
analyzer,exceptions,2
analyzer,hold_slack_ns,0.010506
analyzer,period_ns,1.04167
analyzer,power_mw,21.3084
analyzer,setup_slack_ns,0.028878
analyzer,synth_cells,26013
analyzer,timed_endpoints,16260
analyzer,wire_length_um,158173
analyzer_eco,bench_cycles,39266
analyzer_eco,bench_event_latency_cycles,9
analyzer_eco,bench_ring_bits_per_cycle,384
analyzer_eco,bench_samples_per_cycle,8
analyzer_eco,bench_stim_latency_cycles,2
analyzer_eco,bench_traffic_end_ns,38658
analyzer_eco,bench_traffic_start_ns,31620
analyzer_eco,cell_area_um2,4244.19
analyzer_eco,core_area_um2,11175.6
analyzer_eco,die_area_um2,11639.8
analyzer_eco,eco_touched_pct,0.0102017
analyzer_eco,excepted_endpoints,0
analyzer_eco,exceptions,2
analyzer_eco,hold_slack_ns,0.010691
analyzer_eco,period_ns,1
analyzer_eco,power_mw,21.9397
analyzer_eco,setup_slack_ns,0.004672
analyzer_eco,synth_cells,26013
analyzer_eco,timed_endpoints,16260
analyzer_eco,wire_length_um,158196
capture,bench_cycles,39266
capture,bench_event_latency_cycles,9
capture,bench_ring_bits_per_cycle,384
capture,bench_samples_per_cycle,8
capture,bench_stim_latency_cycles,2
capture,bench_traffic_end_ns,40282
capture,bench_traffic_start_ns,32948
capture,cell_area_um2,2936.38
capture,core_area_um2,23485.8
capture,die_area_um2,24164
capture,excepted_endpoints,0
capture,exceptions,2
capture,hold_slack_ns,0.007289
capture,period_ns,1.04167
capture,power_mw,63.0732
capture,setup_slack_ns,0.03218
capture,synth_cells,15657
capture,timed_endpoints,17552
capture,wire_length_um,197065
capture_eco,bench_cycles,39266
capture_eco,bench_event_latency_cycles,9
capture_eco,bench_ring_bits_per_cycle,384
capture_eco,bench_samples_per_cycle,8
capture_eco,bench_stim_latency_cycles,2
capture_eco,bench_traffic_end_ns,38658
capture_eco,bench_traffic_start_ns,31620
capture_eco,cell_area_um2,2936.38
capture_eco,core_area_um2,23485.8
capture_eco,die_area_um2,24164
capture_eco,eco_touched_pct,0.0201511
capture_eco,excepted_endpoints,0
capture_eco,exceptions,2
capture_eco,hold_slack_ns,0.007289
capture_eco,period_ns,1
capture_eco,power_mw,64.0035
capture_eco,setup_slack_ns,0.016005
capture_eco,synth_cells,15657
capture_eco,timed_endpoints,17552
capture_eco,wire_length_um,197065
pangolin,bench_cycles,39266
pangolin,bench_event_latency_cycles,9
pangolin,bench_ring_bits_per_cycle,384
pangolin,bench_samples_per_cycle,8
pangolin,bench_stim_latency_cycles,2
pangolin,bench_traffic_end_ns,40282
pangolin,bench_traffic_start_ns,32948
pangolin,cell_area_um2,2469.3
pangolin,core_area_um2,94433.6
pangolin,die_area_um2,95848.2
pangolin,excepted_endpoints,74
pangolin,exceptions,13
pangolin,hold_slack_ns,0.010385
pangolin,max_delays_ns,8.125
pangolin,period_ns,1.04167
pangolin,power_mw,162.94
pangolin,setup_slack_ns,0.007473
pangolin,synth_cells,6353
pangolin,timed_endpoints,15430
pangolin,wire_length_um,541063
pangolin_eco,bench_cycles,39266
pangolin_eco,bench_event_latency_cycles,9
pangolin_eco,bench_ring_bits_per_cycle,384
pangolin_eco,bench_samples_per_cycle,8
pangolin_eco,bench_stim_latency_cycles,2
pangolin_eco,bench_traffic_end_ns,38658
pangolin_eco,bench_traffic_start_ns,31620
pangolin_eco,cell_area_um2,2469.3
pangolin_eco,core_area_um2,94433.6
pangolin_eco,die_area_um2,95848.2
pangolin_eco,eco_touched_pct,0.287421
pangolin_eco,excepted_endpoints,74
pangolin_eco,exceptions,13
pangolin_eco,hold_slack_ns,0.010369
pangolin_eco,max_delays_ns,8
pangolin_eco,period_ns,1
pangolin_eco,power_mw,167.012
pangolin_eco,setup_slack_ns,0.013399
pangolin_eco,synth_cells,6353
pangolin_eco,timed_endpoints,15430
pangolin_eco,wire_length_um,541056
