name,figure,value
emt,bench_cycles,6291
emt,bench_idle_end_ns,5500.1
emt,bench_idle_start_ns,4409.31
emt,bench_load_cycles,4242
emt,bench_load_end_ns,4144.5
emt,bench_load_start_ns,288.808
emt,bench_max_latency_cycles,5
emt,bench_stall_cycles_per_update,2
emt,cell_area_um2,8083.3
emt,core_area_um2,53861.6
emt,die_area_um2,55893.9
emt,excepted_endpoints,3496
emt,exceptions,20
emt,hold_slack_ns,0.005484
emt,max_delays_ns,15.909
emt,period_ns,0.909
emt,power_mw,64.2854
emt,setup_slack_ns,0.009936
emt,synth_cells,48701
emt,timed_endpoints,43519
emt,wire_length_um,530454
