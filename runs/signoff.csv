name,figure,value
cau,bench_candidate_interval,24
cau,bench_fma_pipes,2
cau,bench_query_latency,4
cau,cell_area_um2,13340.6
cau,core_area_um2,31494
cau,die_area_um2,33499.7
cau,excepted_endpoints,296
cau,exceptions,13
cau,fma_slot_cycles,48
cau,hold_slack_ns,0.003128
cau,max_delays_ns,0.943
cau,period_ns,0.943
cau,power_mw,88.1513
cau,setup_slack_ns,0.008137
cau,synth_cells,78704
cau,timed_endpoints,83498
cau,wire_length_um,753749
cau_eco,bench_candidate_interval,24
cau_eco,bench_fma_pipes,2
cau_eco,bench_query_latency,4
cau_eco,cell_area_um2,13340.6
cau_eco,core_area_um2,31494
cau_eco,die_area_um2,33499.7
cau_eco,eco_changed_cells,138
cau_eco,excepted_endpoints,296
cau_eco,exceptions,13
cau_eco,fma_slot_cycles,48
cau_eco,hold_slack_ns,0.003128
cau_eco,max_delays_ns,0.943
cau_eco,period_ns,0.943
cau_eco,power_mw,88.2313
cau_eco,setup_slack_ns,0.008133
cau_eco,synth_cells,78704
cau_eco,timed_endpoints,83498
cau_eco,wire_length_um,757767
