name,figure,value
kvsq,bench_drain_rate_pct,100
kvsq,bench_enq_rate_pct,100
kvsq,bench_fwd_latency_cycles,5
kvsq,bench_search_rate_pct,100
kvsq,cell_area_um2,7090.41
kvsq,core_area_um2,15936.1
kvsq,die_area_um2,16622.1
kvsq,excepted_endpoints,344
kvsq,exceptions,14
kvsq,hold_slack_ns,0.005915
kvsq,max_delays_ns,1.25
kvsq,period_ns,1.25
kvsq,power_mw,64.8311
kvsq,setup_slack_ns,0.130964
kvsq,synth_cells,40183
kvsq,timed_endpoints,52424
kvsq,wire_length_um,349850
kvsq_1ghz,bench_drain_rate_pct,100
kvsq_1ghz,bench_enq_rate_pct,100
kvsq_1ghz,bench_fwd_latency_cycles,5
kvsq_1ghz,bench_search_rate_pct,100
kvsq_1ghz,cell_area_um2,7246.65
kvsq_1ghz,core_area_um2,15936.1
kvsq_1ghz,die_area_um2,16622.1
kvsq_1ghz,excepted_endpoints,348
kvsq_1ghz,exceptions,14
kvsq_1ghz,hold_slack_ns,0.005971
kvsq_1ghz,max_delays_ns,1
kvsq_1ghz,period_ns,1
kvsq_1ghz,power_mw,81.2479
kvsq_1ghz,setup_slack_ns,0.031827
kvsq_1ghz,synth_cells,40532
kvsq_1ghz,timed_endpoints,52611
kvsq_1ghz,wire_length_um,353131
kvsq_1ghz_a1,bench_drain_rate_pct,100
kvsq_1ghz_a1,bench_enq_rate_pct,100
kvsq_1ghz_a1,bench_fwd_latency_cycles,5
kvsq_1ghz_a1,bench_search_rate_pct,100
kvsq_1ghz_a1,cell_area_um2,7246.65
kvsq_1ghz_a1,core_area_um2,15936.1
kvsq_1ghz_a1,die_area_um2,16622.1
kvsq_1ghz_a1,excepted_endpoints,348
kvsq_1ghz_a1,exceptions,14
kvsq_1ghz_a1,hold_slack_ns,0.005971
kvsq_1ghz_a1,max_delays_ns,1
kvsq_1ghz_a1,period_ns,1
kvsq_1ghz_a1,power_mw,81.0917
kvsq_1ghz_a1,setup_slack_ns,0.031808
kvsq_1ghz_a1,synth_cells,40507
kvsq_1ghz_a1,timed_endpoints,52611
kvsq_1ghz_a1,wire_length_um,353252
kvsq_e32,bench_config_entries,32
kvsq_e32,bench_drain_rate_pct,100
kvsq_e32,bench_enq_rate_pct,100
kvsq_e32,bench_fwd_latency_cycles,5
kvsq_e32,bench_search_rate_pct,100
kvsq_e32,cell_area_um2,5520.59
kvsq_e32,core_area_um2,12960.8
kvsq_e32,die_area_um2,13579.9
kvsq_e32,excepted_endpoints,348
kvsq_e32,exceptions,14
kvsq_e32,hold_slack_ns,0.004838
kvsq_e32,max_delays_ns,1.25
kvsq_e32,period_ns,1.25
kvsq_e32,power_mw,63.0717
kvsq_e32,setup_slack_ns,0.166933
kvsq_e32,synth_cells,30104
kvsq_e32,timed_endpoints,42634
kvsq_e32,wire_length_um,256588
kvsq_forward_off,bench_drain_rate_pct,100
kvsq_forward_off,bench_enq_rate_pct,100
kvsq_forward_off,bench_fwd_latency_cycles,5
kvsq_forward_off,bench_search_rate_pct,100
kvsq_forward_off,cell_area_um2,7096.77
kvsq_forward_off,core_area_um2,15936.1
kvsq_forward_off,die_area_um2,16622.1
kvsq_forward_off,excepted_endpoints,348
kvsq_forward_off,exceptions,14
kvsq_forward_off,hold_slack_ns,0.005907
kvsq_forward_off,max_delays_ns,1.25
kvsq_forward_off,period_ns,1.25
kvsq_forward_off,power_mw,64.8607
kvsq_forward_off,setup_slack_ns,0.130676
kvsq_forward_off,synth_cells,40171
kvsq_forward_off,timed_endpoints,52438
kvsq_forward_off,wire_length_um,352754
kvsq_lp,bench_drain_rate_pct,100
kvsq_lp,bench_enq_rate_pct,100
kvsq_lp,bench_fwd_latency_cycles,5
kvsq_lp,bench_search_rate_pct,100
kvsq_lp,cell_area_um2,7118.23
kvsq_lp,core_area_um2,15936.1
kvsq_lp,die_area_um2,16622.1
kvsq_lp,excepted_endpoints,348
kvsq_lp,exceptions,14
kvsq_lp,hold_slack_ns,0.006
kvsq_lp,max_delays_ns,1.25
kvsq_lp,period_ns,1.25
kvsq_lp,power_mw,47.6316
kvsq_lp,setup_slack_ns,0.130929
kvsq_lp,synth_cells,40263
kvsq_lp,timed_endpoints,52486
kvsq_lp,wire_length_um,346938
