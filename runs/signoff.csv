name,figure,value
emt,bench_cycles,6291
emt,bench_idle_end_ns,5500.1
emt,bench_idle_start_ns,4409.31
emt,bench_load_cycles,4242
emt,bench_load_end_ns,4144.5
emt,bench_load_start_ns,288.808
emt,bench_max_latency_cycles,5
emt,bench_stall_cycles_per_update,2
emt,cell_area_um2,7497.14
emt,core_area_um2,53861.6
emt,die_area_um2,55893.9
emt,excepted_endpoints,3502
emt,exceptions,20
emt,hold_slack_ns,0.009272
emt,max_delays_ns,15.909
emt,period_ns,0.909
emt,power_mw,64.3115
emt,setup_slack_ns,0.020933
emt,synth_cells,49311
emt,timed_endpoints,43543
emt,wire_length_um,494705
emt_eco,bench_cycles,5669
emt_eco,bench_idle_end_ns,5500.1
emt_eco,bench_idle_start_ns,4409.31
emt_eco,bench_load_cycles,4242
emt_eco,bench_load_end_ns,4144.5
emt_eco,bench_load_start_ns,288.808
emt_eco,bench_max_latency_cycles,5
emt_eco,bench_stall_cycles_per_update,2
emt_eco,cell_area_um2,7497.14
emt_eco,core_area_um2,53861.6
emt_eco,die_area_um2,55893.9
emt_eco,eco_touched_pct,0.0630096
emt_eco,excepted_endpoints,3502
emt_eco,exceptions,20
emt_eco,hold_slack_ns,0.009272
emt_eco,max_delays_ns,15.877
emt_eco,period_ns,0.877
emt_eco,power_mw,65.933
emt_eco,setup_slack_ns,0.033892
emt_eco,synth_cells,49311
emt_eco,timed_endpoints,43543
emt_eco,wire_length_um,494705
emt_eco_search,bench_cycles,5746
emt_eco_search,bench_idle_end_ns,5500.1
emt_eco_search,bench_idle_start_ns,4409.31
emt_eco_search,bench_load_cycles,4242
emt_eco_search,bench_load_end_ns,4144.5
emt_eco_search,bench_load_start_ns,288.808
emt_eco_search,bench_max_latency_cycles,5
emt_eco_search,bench_stall_cycles_per_update,2
emt_eco_search,cell_area_um2,7508.22
emt_eco_search,core_area_um2,53861.6
emt_eco_search,die_area_um2,55893.9
emt_eco_search,eco_touched_pct,0.286407
emt_eco_search,excepted_endpoints,3502
emt_eco_search,exceptions,20
emt_eco_search,hold_slack_ns,0.009362
emt_eco_search,max_delays_ns,15.877
emt_eco_search,period_ns,0.877
emt_eco_search,power_mw,65.9429
emt_eco_search,setup_slack_ns,0.0183
emt_eco_search,synth_cells,49335
emt_eco_search,timed_endpoints,43543
emt_eco_search,wire_length_um,496785
emt_fast_search,bench_cycles,5746
emt_fast_search,bench_idle_end_ns,5500.1
emt_fast_search,bench_idle_start_ns,4409.31
emt_fast_search,bench_load_cycles,4242
emt_fast_search,bench_load_end_ns,4144.5
emt_fast_search,bench_load_start_ns,288.808
emt_fast_search,bench_max_latency_cycles,5
emt_fast_search,bench_stall_cycles_per_update,2
emt_fast_search,cell_area_um2,7508.22
emt_fast_search,core_area_um2,53861.6
emt_fast_search,die_area_um2,55893.9
emt_fast_search,eco_touched_pct,0.559449
emt_fast_search,excepted_endpoints,3502
emt_fast_search,exceptions,20
emt_fast_search,hold_slack_ns,0.009362
emt_fast_search,max_delays_ns,15.833
emt_fast_search,period_ns,0.833
emt_fast_search,power_mw,67.8021
emt_fast_search,setup_slack_ns,0.007929
emt_fast_search,synth_cells,49335
emt_fast_search,timed_endpoints,43543
emt_fast_search,wire_length_um,496785
emt_metal_search,bench_cycles,6291
emt_metal_search,bench_idle_end_ns,5500.1
emt_metal_search,bench_idle_start_ns,4409.31
emt_metal_search,bench_load_cycles,4242
emt_metal_search,bench_load_end_ns,4144.5
emt_metal_search,bench_load_start_ns,288.808
emt_metal_search,bench_max_latency_cycles,5
emt_metal_search,bench_stall_cycles_per_update,2
emt_metal_search,cell_area_um2,7583.79
emt_metal_search,core_area_um2,53861.6
emt_metal_search,die_area_um2,55893.9
emt_metal_search,excepted_endpoints,3502
emt_metal_search,exceptions,20
emt_metal_search,hold_slack_ns,0.008985
emt_metal_search,max_delays_ns,15.909
emt_metal_search,period_ns,0.909
emt_metal_search,power_mw,64.3269
emt_metal_search,setup_slack_ns,0.021106
emt_metal_search,synth_cells,49333
emt_metal_search,timed_endpoints,43543
emt_metal_search,wire_length_um,498467
emt_reply_eco_search,bench_cycles,5746
emt_reply_eco_search,bench_idle_end_ns,5500.1
emt_reply_eco_search,bench_idle_start_ns,4409.31
emt_reply_eco_search,bench_load_cycles,4242
emt_reply_eco_search,bench_load_end_ns,4144.5
emt_reply_eco_search,bench_load_start_ns,288.808
emt_reply_eco_search,bench_max_latency_cycles,5
emt_reply_eco_search,bench_stall_cycles_per_update,2
emt_reply_eco_search,cell_area_um2,7508.5
emt_reply_eco_search,core_area_um2,53861.6
emt_reply_eco_search,die_area_um2,55893.9
emt_reply_eco_search,eco_touched_pct,0.297863
emt_reply_eco_search,excepted_endpoints,3502
emt_reply_eco_search,exceptions,20
emt_reply_eco_search,hold_slack_ns,0.009362
emt_reply_eco_search,max_delays_ns,15.877
emt_reply_eco_search,period_ns,0.877
emt_reply_eco_search,power_mw,65.9432
emt_reply_eco_search,setup_slack_ns,0.018473
emt_reply_eco_search,synth_cells,49278
emt_reply_eco_search,timed_endpoints,43543
emt_reply_eco_search,wire_length_um,496870
emt_reply_fast_search,bench_cycles,5746
emt_reply_fast_search,bench_idle_end_ns,5500.1
emt_reply_fast_search,bench_idle_start_ns,4409.31
emt_reply_fast_search,bench_load_cycles,4242
emt_reply_fast_search,bench_load_end_ns,4144.5
emt_reply_fast_search,bench_load_start_ns,288.808
emt_reply_fast_search,bench_max_latency_cycles,5
emt_reply_fast_search,bench_stall_cycles_per_update,2
emt_reply_fast_search,cell_area_um2,7508.76
emt_reply_fast_search,core_area_um2,53861.6
emt_reply_fast_search,die_area_um2,55893.9
emt_reply_fast_search,eco_touched_pct,0.580452
emt_reply_fast_search,excepted_endpoints,3502
emt_reply_fast_search,exceptions,20
emt_reply_fast_search,hold_slack_ns,0.00936
emt_reply_fast_search,max_delays_ns,15.833
emt_reply_fast_search,period_ns,0.833
emt_reply_fast_search,power_mw,67.8024
emt_reply_fast_search,setup_slack_ns,0.016301
emt_reply_fast_search,synth_cells,49278
emt_reply_fast_search,timed_endpoints,43543
emt_reply_fast_search,wire_length_um,496856
emt_search,bench_cycles,6291
emt_search,bench_idle_end_ns,5500.1
emt_search,bench_idle_start_ns,4409.31
emt_search,bench_load_cycles,4242
emt_search,bench_load_end_ns,4144.5
emt_search,bench_load_start_ns,288.808
emt_search,bench_max_latency_cycles,5
emt_search,bench_stall_cycles_per_update,2
emt_search,cell_area_um2,7508.22
emt_search,core_area_um2,53861.6
emt_search,die_area_um2,55893.9
emt_search,excepted_endpoints,3502
emt_search,exceptions,20
emt_search,hold_slack_ns,0.009362
emt_search,max_delays_ns,15.909
emt_search,period_ns,0.909
emt_search,power_mw,64.3216
emt_search,setup_slack_ns,0.021086
emt_search,synth_cells,49335
emt_search,timed_endpoints,43543
emt_search,wire_length_um,496785
emt_spare_search,bench_cycles,6291
emt_spare_search,bench_idle_end_ns,5500.1
emt_spare_search,bench_idle_start_ns,4409.31
emt_spare_search,bench_load_cycles,4242
emt_spare_search,bench_load_end_ns,4144.5
emt_spare_search,bench_load_start_ns,288.808
emt_spare_search,bench_max_latency_cycles,5
emt_spare_search,bench_stall_cycles_per_update,2
emt_spare_search,cell_area_um2,7583.79
emt_spare_search,core_area_um2,53861.6
emt_spare_search,die_area_um2,55893.9
emt_spare_search,eco_touched_pct,1.64016
emt_spare_search,excepted_endpoints,3502
emt_spare_search,exceptions,20
emt_spare_search,hold_slack_ns,0.009361
emt_spare_search,max_delays_ns,15.909
emt_spare_search,period_ns,0.909
emt_spare_search,power_mw,64.3235
emt_spare_search,setup_slack_ns,0.021104
emt_spare_search,synth_cells,49335
emt_spare_search,timed_endpoints,43543
emt_spare_search,wire_length_um,497346
