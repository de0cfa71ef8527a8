name,figure,value
cau,bench_candidate_interval,24
cau,bench_fma_pipes,2
cau,bench_query_latency,4
cau,cell_area_um2,14326.7
cau,core_area_um2,31494
cau,die_area_um2,33499.7
cau,excepted_endpoints,296
cau,exceptions,13
cau,fma_slot_cycles,48
cau,hold_slack_ns,-0.105773
cau,max_delays_ns,0.943
cau,period_ns,0.943
cau,power_mw,92.4311
cau,setup_slack_ns,-0.270332
cau,synth_cells,78847
cau,timed_endpoints,83240
cau,wire_length_um,778101
