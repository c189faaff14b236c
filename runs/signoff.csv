name,figure,value
parapet_rxa,bench_header_latency_cycles,7
parapet_rxa,bench_headers_per_kcycle,800
parapet_rxa,bench_heap_drain_cycles,996
parapet_rxa,cell_area_um2,7797.3
parapet_rxa,core_area_um2,21937.1
parapet_rxa,die_area_um2,22595.1
parapet_rxa,excepted_endpoints,234
parapet_rxa,exceptions,9
parapet_rxa,hold_slack_ns,0.010857
parapet_rxa,max_delays_ns,1.176
parapet_rxa,period_ns,1.176
parapet_rxa,power_mw,69.6536
parapet_rxa,setup_slack_ns,0.094598
parapet_rxa,synth_cells,41615
parapet_rxa,timed_endpoints,54053
parapet_rxa,wire_length_um,329354
