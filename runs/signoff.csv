name,figure,value
layton_emb,bench_cycles_per_lookup,1
layton_emb,bench_cycles_per_row,8
layton_emb,bench_lookup_latency,5
layton_emb,cell_area_um2,9845.06
layton_emb,core_area_um2,26974.2
layton_emb,die_area_um2,27337.5
layton_emb,excepted_endpoints,2904
layton_emb,exceptions,24
layton_emb,hold_slack_ns,0.00144
layton_emb,max_delays_ns,10.8889
layton_emb,period_ns,0.8889
layton_emb,power_mw,164.829
layton_emb,setup_slack_ns,0.006866
layton_emb,synth_cells,62532
layton_emb,timed_endpoints,47150
layton_emb,wire_length_um,396929
layton_emb_1_1,bench_cycles_per_lookup,1
layton_emb_1_1,bench_cycles_per_row,8
layton_emb_1_1,bench_lookup_latency,5
layton_emb_1_1,bench_read_limit_rate,8.01
layton_emb_1_1,cell_area_um2,9888.67
layton_emb_1_1,core_area_um2,26974.2
layton_emb_1_1,die_area_um2,27337.5
layton_emb_1_1,excepted_endpoints,2940
layton_emb_1_1,exceptions,24
layton_emb_1_1,hold_slack_ns,0.001437
layton_emb_1_1,max_delays_ns,10.8889
layton_emb_1_1,period_ns,0.8889
layton_emb_1_1,power_mw,164.861
layton_emb_1_1,setup_slack_ns,0.002092
layton_emb_1_1,synth_cells,62344
layton_emb_1_1,timed_endpoints,47226
layton_emb_1_1,wire_length_um,406967
layton_emb_1_2,bench_cycles_per_lookup,1
layton_emb_1_2,bench_cycles_per_row,8
layton_emb_1_2,bench_lookup_latency,5
layton_emb_1_2,bench_read_limit_rate,8.01
layton_emb_1_2,cell_area_um2,9943.39
layton_emb_1_2,core_area_um2,26974.2
layton_emb_1_2,die_area_um2,27337.5
layton_emb_1_2,excepted_endpoints,2940
layton_emb_1_2,exceptions,24
layton_emb_1_2,hold_slack_ns,0.003234
layton_emb_1_2,max_delays_ns,10.8889
layton_emb_1_2,period_ns,0.8889
layton_emb_1_2,power_mw,162.385
layton_emb_1_2,setup_slack_ns,0.018688
layton_emb_1_2,synth_cells,62344
layton_emb_1_2,timed_endpoints,47218
layton_emb_1_2,wire_length_um,393127
layton_emb_1_2_1,bench_cycles_per_lookup,1
layton_emb_1_2_1,bench_cycles_per_row,8
layton_emb_1_2_1,bench_lookup_latency,5
layton_emb_1_2_1,bench_read_limit_rate,8.01
layton_emb_1_2_1,cell_area_um2,9943.39
layton_emb_1_2_1,core_area_um2,26974.2
layton_emb_1_2_1,die_area_um2,27337.5
layton_emb_1_2_1,excepted_endpoints,2940
layton_emb_1_2_1,exceptions,24
layton_emb_1_2_1,hold_slack_ns,0.003234
layton_emb_1_2_1,max_delays_ns,10.8889
layton_emb_1_2_1,period_ns,0.8889
layton_emb_1_2_1,power_mw,162.351
layton_emb_1_2_1,setup_slack_ns,0.018688
layton_emb_1_2_1,synth_cells,62446
layton_emb_1_2_1,timed_endpoints,47222
layton_emb_1_2_1,wire_length_um,393277
layton_emb_1_3,bench_cycles_per_lookup,1
layton_emb_1_3,bench_cycles_per_row,8
layton_emb_1_3,bench_lookup_latency,5
layton_emb_1_3,bench_read_limit_rate,8.01
layton_emb_1_3,cell_area_um2,9661.67
layton_emb_1_3,core_area_um2,26974.2
layton_emb_1_3,die_area_um2,27337.5
layton_emb_1_3,excepted_endpoints,2940
layton_emb_1_3,exceptions,24
layton_emb_1_3,hold_slack_ns,0.005117
layton_emb_1_3,max_delays_ns,10.8889
layton_emb_1_3,period_ns,0.8889
layton_emb_1_3,power_mw,162.261
layton_emb_1_3,setup_slack_ns,0.006765
layton_emb_1_3,synth_cells,62446
layton_emb_1_3,timed_endpoints,47224
layton_emb_1_3,wire_length_um,410574
layton_emb_2_0,bench_cycles_per_lookup,1
layton_emb_2_0,bench_cycles_per_row,8
layton_emb_2_0,bench_lookup_latency,5
layton_emb_2_0,bench_read_limit_rate,8.01
layton_emb_2_0,cell_area_um2,9794.48
layton_emb_2_0,core_area_um2,26974.2
layton_emb_2_0,die_area_um2,27337.5
layton_emb_2_0,excepted_endpoints,2940
layton_emb_2_0,exceptions,24
layton_emb_2_0,hold_slack_ns,0.004823
layton_emb_2_0,max_delays_ns,10.8333
layton_emb_2_0,period_ns,0.8333
layton_emb_2_0,power_mw,172.595
layton_emb_2_0,setup_slack_ns,0.022693
layton_emb_2_0,synth_cells,62446
layton_emb_2_0,timed_endpoints,47226
layton_emb_2_0,wire_length_um,413344
layton_emb_2_1,bench_cycles_per_lookup,1
layton_emb_2_1,bench_cycles_per_row,8
layton_emb_2_1,bench_lookup_latency,5
layton_emb_2_1,bench_read_limit_rate,8.01
layton_emb_2_1,cell_area_um2,10069.2
layton_emb_2_1,core_area_um2,26974.2
layton_emb_2_1,die_area_um2,27337.5
layton_emb_2_1,excepted_endpoints,5878
layton_emb_2_1,exceptions,45
layton_emb_2_1,hold_slack_ns,0.002344
layton_emb_2_1,max_delays_ns,10.8333
layton_emb_2_1,period_ns,0.8333
layton_emb_2_1,power_mw,173.692
layton_emb_2_1,setup_slack_ns,0.000383
layton_emb_2_1,synth_cells,66519
layton_emb_2_1,timed_endpoints,108292
layton_emb_2_1,wire_length_um,440820
