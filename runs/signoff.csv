name,figure,value
ame,bench_atomic_cycles_per_op,2
ame,bench_atomic_cycles_per_op_latency64,2.062
ame,bench_dispatch_cycles,4
ame,bench_host_cycles_per_message,2
ame,cell_area_um2,10155.8
ame,core_area_um2,30330.5
ame,die_area_um2,31886.5
ame,excepted_endpoints,4394
ame,exceptions,18
ame,hold_slack_ns,0.00218
ame,max_delays_ns,11.176
ame,period_ns,1.176
ame,power_mw,24.0935
ame,setup_slack_ns,0.024814
ame,synth_cells,39841
ame,timed_endpoints,69397
ame,wire_length_um,545265
