name,figure,value
parapet_rxa,bench_checks_per_kcycle,865
parapet_rxa,bench_header_latency_cycles,7
parapet_rxa,bench_headers_per_kcycle,800
parapet_rxa,bench_heap_drain_cycles,725
parapet_rxa,bench_stale_discard_cycles,64
parapet_rxa,bench_sweep_gap_max_cycles,10
parapet_rxa,bench_sweep_gap_min_cycles,10
parapet_rxa,cell_area_um2,10976.4
parapet_rxa,core_area_um2,21937.1
parapet_rxa,die_area_um2,22595.1
parapet_rxa,excepted_endpoints,240
parapet_rxa,exceptions,9
parapet_rxa,hold_slack_ns,0.008187
parapet_rxa,max_delays_ns,1.052
parapet_rxa,period_ns,1.052
parapet_rxa,power_mw,71.919
parapet_rxa,setup_slack_ns,0.022904
parapet_rxa,synth_cells,50954
parapet_rxa,timed_endpoints,83793
parapet_rxa,wire_length_um,551009
parapet_rxa_ctx64,bench_checks_per_kcycle,865
parapet_rxa_ctx64,bench_header_latency_cycles,7
parapet_rxa_ctx64,bench_headers_per_kcycle,800
parapet_rxa_ctx64,bench_heap_drain_cycles,725
parapet_rxa_ctx64,bench_stale_discard_cycles,64
parapet_rxa_ctx64,bench_sweep_gap_max_cycles,10
parapet_rxa_ctx64,bench_sweep_gap_min_cycles,10
parapet_rxa_ctx64,cell_area_um2,11029.1
parapet_rxa_ctx64,core_area_um2,21937.1
parapet_rxa_ctx64,die_area_um2,22595.1
parapet_rxa_ctx64,excepted_endpoints,240
parapet_rxa_ctx64,exceptions,9
parapet_rxa_ctx64,hold_slack_ns,0.012349
parapet_rxa_ctx64,max_delays_ns,1.052
parapet_rxa_ctx64,period_ns,1.052
parapet_rxa_ctx64,power_mw,74.486
parapet_rxa_ctx64,setup_slack_ns,0.025328
parapet_rxa_ctx64,synth_cells,51328
parapet_rxa_ctx64,timed_endpoints,83813
parapet_rxa_ctx64,wire_length_um,549865
parapet_rxa_eco,bench_checks_per_kcycle,865
parapet_rxa_eco,bench_header_latency_cycles,7
parapet_rxa_eco,bench_headers_per_kcycle,800
parapet_rxa_eco,bench_heap_drain_cycles,725
parapet_rxa_eco,bench_stale_discard_cycles,64
parapet_rxa_eco,bench_sweep_gap_max_cycles,10
parapet_rxa_eco,bench_sweep_gap_min_cycles,10
parapet_rxa_eco,cell_area_um2,10802.1
parapet_rxa_eco,core_area_um2,21937.1
parapet_rxa_eco,die_area_um2,22595.1
parapet_rxa_eco,excepted_endpoints,234
parapet_rxa_eco,exceptions,9
parapet_rxa_eco,hold_slack_ns,0.002399
parapet_rxa_eco,max_delays_ns,1.176
parapet_rxa_eco,period_ns,1.176
parapet_rxa_eco,power_mw,65.475
parapet_rxa_eco,setup_slack_ns,0.048098
parapet_rxa_eco,synth_cells,50069
parapet_rxa_eco,timed_endpoints,83785
parapet_rxa_eco,wire_length_um,526688
