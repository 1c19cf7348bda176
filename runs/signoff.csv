name,figure,value
oduxc,bench_cycles,20804
oduxc,bench_port_words_per_kcycle,1000
oduxc,bench_ring_accesses,68
oduxc,bench_traffic_start_ns,13098
oduxc,cell_area_um2,2753.84
oduxc,core_area_um2,202396
oduxc,die_area_um2,204879
oduxc,excepted_endpoints,298
oduxc,exceptions,11
oduxc,hold_slack_ns,0.01165
oduxc,max_delays_ns,19.1416
oduxc,period_ns,0.714
oduxc,power_mw,151.168
oduxc,setup_slack_ns,0.043515
oduxc,synth_cells,6853
oduxc,timed_endpoints,11857
oduxc,wire_length_um,712048
oduxc_eco,bench_cycles,26348
oduxc_eco,bench_port_words_per_kcycle,1000
oduxc_eco,bench_ring_accesses,107
oduxc_eco,bench_traffic_start_ns,13098
oduxc_eco,cell_area_um2,2709.65
oduxc_eco,core_area_um2,181805
oduxc_eco,die_area_um2,184391
oduxc_eco,excepted_endpoints,298
oduxc_eco,exceptions,11
oduxc_eco,hold_slack_ns,0.011892
oduxc_eco,max_delays_ns,19.1416
oduxc_eco,period_ns,0.714
oduxc_eco,power_mw,152.92
oduxc_eco,setup_slack_ns,0.030633
oduxc_eco,synth_cells,6849
oduxc_eco,timed_endpoints,11857
oduxc_eco,wire_length_um,700873
oduxc_port,bench_cycles,20804
oduxc_port,bench_port_words_per_kcycle,1000
oduxc_port,bench_ring_accesses,68
oduxc_port,bench_traffic_start_ns,13098
oduxc_port,cell_area_um2,8592.33
oduxc_port,core_area_um2,18419.7
oduxc_port,die_area_um2,18714.4
oduxc_port,excepted_endpoints,206
oduxc_port,exceptions,8
oduxc_port,hold_slack_ns,0.009312
oduxc_port,max_delays_ns,10.714
oduxc_port,period_ns,0.714
oduxc_port,power_mw,24.0442
oduxc_port,setup_slack_ns,0.022377
oduxc_port,synth_cells,43273
oduxc_port,timed_endpoints,53857
oduxc_port,wire_length_um,413833
oduxc_port_eco,bench_cycles,26348
oduxc_port_eco,bench_port_words_per_kcycle,1000
oduxc_port_eco,bench_ring_accesses,107
oduxc_port_eco,bench_traffic_start_ns,13098
oduxc_port_eco,cell_area_um2,8520
oduxc_port_eco,core_area_um2,17918.7
oduxc_port_eco,die_area_um2,18209.6
oduxc_port_eco,excepted_endpoints,206
oduxc_port_eco,exceptions,8
oduxc_port_eco,hold_slack_ns,0.011575
oduxc_port_eco,max_delays_ns,10.714
oduxc_port_eco,period_ns,0.714
oduxc_port_eco,power_mw,24.331
oduxc_port_eco,setup_slack_ns,0.032221
oduxc_port_eco,synth_cells,43329
oduxc_port_eco,timed_endpoints,53857
oduxc_port_eco,wire_length_um,412503
oduxc_port_reduced,bench_cycles,20804
oduxc_port_reduced,bench_port_words_per_kcycle,1000
oduxc_port_reduced,bench_ring_accesses,68
oduxc_port_reduced,bench_traffic_start_ns,13098
oduxc_port_reduced,cell_area_um2,8519.65
oduxc_port_reduced,core_area_um2,17918.7
oduxc_port_reduced,die_area_um2,18209.6
oduxc_port_reduced,excepted_endpoints,206
oduxc_port_reduced,exceptions,8
oduxc_port_reduced,hold_slack_ns,0.011575
oduxc_port_reduced,max_delays_ns,10.714
oduxc_port_reduced,period_ns,0.714
oduxc_port_reduced,power_mw,24.1622
oduxc_port_reduced,setup_slack_ns,0.032221
oduxc_port_reduced,synth_cells,43273
oduxc_port_reduced,timed_endpoints,53857
oduxc_port_reduced,wire_length_um,412487
oduxc_reduced,bench_cycles,20804
oduxc_reduced,bench_port_words_per_kcycle,1000
oduxc_reduced,bench_ring_accesses,68
oduxc_reduced,bench_traffic_start_ns,13098
oduxc_reduced,cell_area_um2,2709.36
oduxc_reduced,core_area_um2,181805
oduxc_reduced,die_area_um2,184391
oduxc_reduced,excepted_endpoints,298
oduxc_reduced,exceptions,11
oduxc_reduced,hold_slack_ns,0.011892
oduxc_reduced,max_delays_ns,19.1416
oduxc_reduced,period_ns,0.714
oduxc_reduced,power_mw,151.36
oduxc_reduced,setup_slack_ns,0.030633
oduxc_reduced,synth_cells,6853
oduxc_reduced,timed_endpoints,11857
oduxc_reduced,wire_length_um,700579
