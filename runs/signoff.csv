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
