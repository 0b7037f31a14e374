name,figure,value
ame,bench_atomic_cycles_per_op,2
ame,bench_atomic_cycles_per_op_latency64,2.062
ame,bench_dispatch_cycles,4
ame,bench_host_cycles_per_message,2
ame,cell_area_um2,10160.4
ame,core_area_um2,30330.5
ame,die_area_um2,31886.5
ame,excepted_endpoints,4394
ame,exceptions,18
ame,hold_slack_ns,0.004157
ame,max_delays_ns,11.176
ame,period_ns,1.176
ame,power_mw,47.0997
ame,setup_slack_ns,0.024182
ame,synth_cells,39841
ame,timed_endpoints,69397
ame,wire_length_um,545425
ame_eco1,bench_atomic_cycles_per_op,2
ame_eco1,bench_atomic_cycles_per_op_latency64,2.062
ame_eco1,bench_dispatch_cycles,4
ame_eco1,bench_fetch_cycles_per_op,2
ame_eco1,bench_host_cycles_per_message,2
ame_eco1,cell_area_um2,10160.7
ame_eco1,core_area_um2,30330.5
ame_eco1,die_area_um2,31886.5
ame_eco1,excepted_endpoints,4394
ame_eco1,exceptions,18
ame_eco1,hold_slack_ns,0.004157
ame_eco1,max_delays_ns,11.176
ame_eco1,period_ns,1.176
ame_eco1,power_mw,47.1005
ame_eco1,setup_slack_ns,0.025279
ame_eco1,synth_cells,39794
ame_eco1,timed_endpoints,69397
ame_eco1,wire_length_um,545497
