name,figure,value
hbe_chan,bench_lane_words_per_rx_cycle,1
hbe_chan,cell_area_um2,3590.54
hbe_chan,core_area_um2,6130.89
hbe_chan,die_area_um2,6473.81
hbe_chan,excepted_endpoints,76
hbe_chan,exceptions,15
hbe_chan,hold_slack_ns,0.007934
hbe_chan,max_delays_ns,10.9434
hbe_chan,period_ns,0.9434
hbe_chan,power_mw,15.2414
hbe_chan,setup_slack_ns,0.040727
hbe_chan,synth_cells,24685
hbe_chan,timed_endpoints,13292
hbe_chan,wire_length_um,126306
olearia_hbe,bench_lane_words_per_rx_cycle,1
olearia_hbe,bench_set_latency_ns,13.87
olearia_hbe,bench_workload_end_ns,4759.1
olearia_hbe,bench_workload_start_ns,632.5
olearia_hbe,cell_area_um2,8544.11
olearia_hbe,core_area_um2,124721
olearia_hbe,die_area_um2,126251
olearia_hbe,excepted_endpoints,2804
olearia_hbe,exceptions,14
olearia_hbe,hold_slack_ns,0.005659
olearia_hbe,max_delays_ns,16.5434
olearia_hbe,period_ns,0.9434
olearia_hbe,power_mw,158.764
olearia_hbe,setup_slack_ns,0.006071
olearia_hbe,synth_cells,53541
olearia_hbe,timed_endpoints,38940
olearia_hbe,wire_length_um,731461
