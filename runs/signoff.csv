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
cqm_bank,exceptions,1
cqm_bank,hold_slack_ns,0.007456
cqm_bank,period_ns,0.941
cqm_bank,power_mw,36.3877
cqm_bank,setup_slack_ns,0.009339
cqm_bank,synth_cells,21746
cqm_bank,timed_endpoints,11744
cqm_bank,wire_length_um,213330
cqm_top,bench_hot_bank_credits_per_cycle,4
cqm_top,bench_latency_bank0_cycles,14
cqm_top,bench_latency_bank1_cycles,14
cqm_top,bench_latency_bank2_cycles,14
cqm_top,bench_latency_bank3_cycles,14
cqm_top,bench_latency_bank4_cycles,14
cqm_top,bench_latency_bank5_cycles,14
cqm_top,bench_latency_bank6_cycles,14
cqm_top,bench_latency_bank7_cycles,14
cqm_top,bench_latency_max_cycles,14
cqm_top,bench_latency_min_cycles,14
cqm_top,bench_spread_credits_per_cycle,8
cqm_top,cell_area_um2,5468.13
cqm_top,core_area_um2,176362
cqm_top,die_area_um2,177125
cqm_top,excepted_endpoints,608
cqm_top,exceptions,25
cqm_top,hold_slack_ns,0.004863
cqm_top,latency_spread_cycles,0
cqm_top,max_delays_ns,5.941
cqm_top,period_ns,0.941
cqm_top,power_mw,307.352
cqm_top,setup_slack_ns,0.029324
cqm_top,synth_cells,28656
cqm_top,timed_endpoints,41041
cqm_top,wire_length_um,376626
