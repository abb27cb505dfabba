name,figure,value
cqm_bank,bench_hot_bank_credits_per_cycle,4
cqm_bank,bench_latency_bank0_cycles,14
cqm_bank,bench_latency_bank1_cycles,14
cqm_bank,bench_latency_bank2_cycles,14
cqm_bank,bench_latency_bank3_cycles,14
cqm_bank,bench_latency_bank4_cycles,14
cqm_bank,bench_latency_bank5_cycles,14
cqm_bank,bench_latency_bank6_cycles,14
cqm_bank,bench_latency_bank7_cycles,14
cqm_bank,bench_latency_max_cycles,14
cqm_bank,bench_latency_min_cycles,14
cqm_bank,bench_spread_credits_per_cycle,8
cqm_bank,cell_area_um2,3089.92
cqm_bank,core_area_um2,14392.2
cqm_bank,die_area_um2,14589.9
cqm_bank,excepted_endpoints,0
cqm_bank,exceptions,2
cqm_bank,hold_slack_ns,0.007456
cqm_bank,period_ns,0.941
cqm_bank,power_mw,36.3877
cqm_bank,setup_slack_ns,0.009339
cqm_bank,synth_cells,21746
cqm_bank,timed_endpoints,9596
cqm_bank,wire_length_um,213330
