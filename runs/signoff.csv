name,figure,value
cau,bench_candidate_interval,24
cau,bench_fma_pipes,2
cau,bench_query_latency,4
cau,cell_area_um2,13315.9
cau,core_area_um2,31494
cau,die_area_um2,33499.7
cau,excepted_endpoints,296
cau,exceptions,13
cau,fma_slot_cycles,48
cau,hold_slack_ns,0.002561
cau,max_delays_ns,0.943
cau,period_ns,0.943
cau,power_mw,88.0168
cau,setup_slack_ns,0.005471
cau,synth_cells,78847
cau,timed_endpoints,83474
cau,wire_length_um,747991
cau_eco,bench_candidate_interval,24
cau_eco,bench_fma_pipes,2
cau_eco,bench_query_latency,4
cau_eco,cell_area_um2,13316
cau_eco,core_area_um2,31494
cau_eco,die_area_um2,33499.7
cau_eco,eco_changed_cells,167
cau_eco,excepted_endpoints,296
cau_eco,exceptions,13
cau_eco,fma_slot_cycles,48
cau_eco,hold_slack_ns,0.002544
cau_eco,max_delays_ns,0.943
cau_eco,period_ns,0.943
cau_eco,power_mw,88.1165
cau_eco,setup_slack_ns,0.00642
cau_eco,synth_cells,78847
cau_eco,timed_endpoints,83474
cau_eco,wire_length_um,752139
