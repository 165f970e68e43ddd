name,figure,value
cte_slice,bench_cycles,32918
cte_slice,bench_hit_latency_behind_miss_cycles,9
cte_slice,bench_hit_latency_isolated_cycles,8
cte_slice,bench_hit_translations_per_kcycle,1000
cte_slice,bench_idle_end_ns,11460
cte_slice,bench_idle_start_ns,8872
cte_slice,bench_load_end_ns,8042
cte_slice,bench_load_start_ns,3225
cte_slice,bench_read_after_writes_latency_cycles,8
cte_slice,bench_read_latency_loaded_worst_cycles,1561
cte_slice,bench_write_burst_per_kcycle,863
cte_slice,cell_area_um2,8026.39
cte_slice,core_area_um2,24819.1
cte_slice,die_area_um2,25505.9
cte_slice,excepted_endpoints,340
cte_slice,exceptions,10
cte_slice,hold_slack_ns,0.005828
cte_slice,max_delays_ns,11.176
cte_slice,period_ns,1.176
cte_slice,power_mw,35.8662
cte_slice,setup_slack_ns,0.009725
cte_slice,synth_cells,56442
cte_slice,timed_endpoints,30636
cte_slice,wire_length_um,701004
cte_slice_eco,bench_cycles,32918
cte_slice_eco,bench_hit_latency_behind_miss_cycles,9
cte_slice_eco,bench_hit_latency_isolated_cycles,8
cte_slice_eco,bench_hit_translations_per_kcycle,1000
cte_slice_eco,bench_idle_end_ns,11460
cte_slice_eco,bench_idle_start_ns,8872
cte_slice_eco,bench_load_end_ns,8042
cte_slice_eco,bench_load_start_ns,3225
cte_slice_eco,bench_read_after_writes_latency_cycles,8
cte_slice_eco,bench_read_latency_loaded_worst_cycles,1561
cte_slice_eco,bench_write_burst_per_kcycle,863
cte_slice_eco,cell_area_um2,8031.54
cte_slice_eco,core_area_um2,24819.1
cte_slice_eco,die_area_um2,25505.9
cte_slice_eco,eco_moved_pct,0
cte_slice_eco,excepted_endpoints,344
cte_slice_eco,exceptions,10
cte_slice_eco,hold_slack_ns,0.000812
cte_slice_eco,max_delays_ns,11.176
cte_slice_eco,period_ns,1.176
cte_slice_eco,power_mw,35.8686
cte_slice_eco,setup_slack_ns,-0.469915
cte_slice_eco,synth_cells,56368
cte_slice_eco,timed_endpoints,30644
cte_slice_eco,wire_length_um,702043
mammoth_cte,bench_cycles,32918
mammoth_cte,bench_hit_latency_behind_miss_cycles,9
mammoth_cte,bench_hit_latency_isolated_cycles,8
mammoth_cte,bench_hit_translations_per_kcycle,1000
mammoth_cte,bench_idle_end_ns,11460
mammoth_cte,bench_idle_start_ns,8872
mammoth_cte,bench_load_end_ns,8042
mammoth_cte,bench_load_start_ns,3225
mammoth_cte,bench_read_after_writes_latency_cycles,8
mammoth_cte,bench_read_latency_loaded_worst_cycles,1561
mammoth_cte,bench_write_burst_per_kcycle,863
mammoth_cte,cell_area_um2,4342.13
mammoth_cte,core_area_um2,258420
mammoth_cte,die_area_um2,259634
mammoth_cte,excepted_endpoints,76
mammoth_cte,exceptions,10
mammoth_cte,hold_slack_ns,0.004798
mammoth_cte,max_delays_ns,16.176
mammoth_cte,period_ns,1.176
mammoth_cte,power_mw,293.408
mammoth_cte,setup_slack_ns,0.002916
mammoth_cte,synth_cells,14212
mammoth_cte,timed_endpoints,24588
mammoth_cte,wire_length_um,744156
mammoth_cte_eco,bench_cycles,32918
mammoth_cte_eco,bench_hit_latency_behind_miss_cycles,9
mammoth_cte_eco,bench_hit_latency_isolated_cycles,8
mammoth_cte_eco,bench_hit_translations_per_kcycle,1000
mammoth_cte_eco,bench_idle_end_ns,11460
mammoth_cte_eco,bench_idle_start_ns,8872
mammoth_cte_eco,bench_load_end_ns,8042
mammoth_cte_eco,bench_load_start_ns,3225
mammoth_cte_eco,bench_read_after_writes_latency_cycles,8
mammoth_cte_eco,bench_read_latency_loaded_worst_cycles,1561
mammoth_cte_eco,bench_write_burst_per_kcycle,863
mammoth_cte_eco,cell_area_um2,4342.13
mammoth_cte_eco,core_area_um2,258420
mammoth_cte_eco,die_area_um2,259634
mammoth_cte_eco,excepted_endpoints,76
mammoth_cte_eco,exceptions,10
mammoth_cte_eco,hold_slack_ns,0.004798
mammoth_cte_eco,max_delays_ns,16.176
mammoth_cte_eco,period_ns,1.176
mammoth_cte_eco,power_mw,293.427
mammoth_cte_eco,setup_slack_ns,0.002916
mammoth_cte_eco,synth_cells,14212
mammoth_cte_eco,timed_endpoints,24588
mammoth_cte_eco,wire_length_um,744156
