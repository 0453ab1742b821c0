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
tpe_eco,bench_hit_latency_max,5
tpe_eco,bench_lookups_per_kfree,1000
tpe_eco,bench_prefetches_per_kcycle,500
tpe_eco,bench_stream_updates_per_kcycle,1000
tpe_eco,cell_area_um2,8800.55
tpe_eco,core_area_um2,23963.9
tpe_eco,die_area_um2,25557.2
tpe_eco,excepted_endpoints,1202
tpe_eco,exceptions,16
tpe_eco,hold_slack_ns,0.003212
tpe_eco,max_delays_ns,1.25
tpe_eco,period_ns,1.25
tpe_eco,power_mw,80.7479
tpe_eco,setup_slack_ns,0.003024
tpe_eco,synth_cells,50133
tpe_eco,timed_endpoints,44385
tpe_eco,wire_length_um,532272
