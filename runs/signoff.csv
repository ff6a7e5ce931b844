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
