name,figure,value
ame,bench_atomic_cycles_per_op,2
ame,bench_atomic_cycles_per_op_latency64,2.062
ame,bench_dispatch_cycles,4
ame,bench_fetch_cycles_per_op,2
ame,bench_host_cycles_per_message,2
ame,cell_area_um2,10523.2
ame,core_area_um2,30330.5
ame,die_area_um2,31886.5
ame,excepted_endpoints,4608
ame,exceptions,18
ame,hold_slack_ns,0.005171
ame,max_delays_ns,11.176
ame,period_ns,1.176
ame,power_mw,47.5478
ame,setup_slack_ns,0.099384
ame,synth_cells,40379
ame,timed_endpoints,70763
ame,wire_length_um,565655
ame_1ghz,bench_atomic_cycles_per_op,2
ame_1ghz,bench_atomic_cycles_per_op_latency64,2.062
ame_1ghz,bench_dispatch_cycles,4
ame_1ghz,bench_fetch_cycles_per_op,2
ame_1ghz,bench_host_cycles_per_message,2
ame_1ghz,cell_area_um2,10523.2
ame_1ghz,core_area_um2,30330.5
ame_1ghz,die_area_um2,31886.5
ame_1ghz,excepted_endpoints,4608
ame_1ghz,exceptions,18
ame_1ghz,hold_slack_ns,0.005171
ame_1ghz,max_delays_ns,11
ame_1ghz,period_ns,1
ame_1ghz,power_mw,55.0839
ame_1ghz,setup_slack_ns,0.013384
ame_1ghz,synth_cells,40379
ame_1ghz,timed_endpoints,70763
ame_1ghz,wire_length_um,565655
