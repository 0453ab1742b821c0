name,figure,value
tpe,bench_hit_latency_max,5
tpe,bench_lookups_per_kfree,1000
tpe,bench_prefetches_per_kcycle,500
tpe,bench_stream_updates_per_kcycle,1000
tpe,cell_area_um2,8792.67
tpe,core_area_um2,23963.9
tpe,die_area_um2,25557.2
tpe,excepted_endpoints,1204
tpe,exceptions,16
tpe,hold_slack_ns,0.002086
tpe,max_delays_ns,1.25
tpe,period_ns,1.25
tpe,power_mw,80.7116
tpe,setup_slack_ns,0.001953
tpe,synth_cells,51317
tpe,timed_endpoints,44347
tpe,wire_length_um,531519
