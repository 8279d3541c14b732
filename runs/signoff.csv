name,figure,value
l1d,bench_cycles,21648
l1d,bench_dirty_miss_lines_per_cycle,0.145
l1d,bench_hit_gbps,27.18
l1d,bench_hit_latency_cycles,5
l1d,bench_load_hit_gbps,27.1
l1d,bench_miss_lines_per_cycle,0.145
l1d,bench_partial_store_mix_requests_per_cycle,0.675
l1d,bench_partial_store_requests_per_cycle,0.508
l1d,bench_random_mix_hit_gbps,27.1
l1d,bench_sleep_events,8
l1d,bench_store_hit_alternate_halves_gbps,27.1
l1d,bench_store_hit_every_row_gbps,27.1
l1d,bench_store_hit_gbps,27.1
l1d,bench_store_hit_one_line_gbps,27.1
l1d,bench_store_hit_one_row_gbps,27.1
l1d,bench_store_hit_random_rows_gbps,27.1
l1d,bench_store_hit_two_lines_gbps,27.1
l1d,cell_area_um2,13243
l1d,core_area_um2,38582.6
l1d,die_area_um2,39453.3
l1d,excepted_endpoints,444
l1d,exceptions,21
l1d,hold_slack_ns,0.00594
l1d,max_delays_ns,1.176
l1d,period_ns,1.176
l1d,power_mw,62.8275
l1d,setup_slack_ns,0.011136
l1d,synth_cells,71665
l1d,timed_endpoints,45378
l1d,wire_length_um,794660
