name,figure,value
ame,bench_atomic_cycles_per_op,2
ame,bench_atomic_cycles_per_op_latency64,2.062
ame,bench_dispatch_cycles,4
ame,bench_host_cycles_per_message,2
ame,cell_area_um2,10533.2
ame,core_area_um2,30330.5
ame,die_area_um2,31886.5
ame,excepted_endpoints,3988
ame,exceptions,18
ame,hold_slack_ns,0.009111
ame,max_delays_ns,11.176
ame,period_ns,1.176
ame,power_mw,40.7064
ame,setup_slack_ns,0.049558
ame,synth_cells,39947
ame,timed_endpoints,68246
ame,wire_length_um,521877
