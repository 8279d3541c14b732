name,figure,value
l1d,bench_cycles,12346
l1d,bench_dirty_miss_lines_per_cycle,0.145
l1d,bench_hit_gbps,27.18
l1d,bench_hit_latency_cycles,5
l1d,bench_load_hit_gbps,27.1
l1d,bench_miss_lines_per_cycle,0.145
l1d,bench_sleep_events,7
l1d,bench_store_hit_gbps,22.53
l1d,cell_area_um2,12465.6
l1d,core_area_um2,38582.6
l1d,die_area_um2,39453.3
l1d,excepted_endpoints,444
l1d,exceptions,21
l1d,hold_slack_ns,0.009011
l1d,max_delays_ns,1.176
l1d,period_ns,1.176
l1d,power_mw,63.1463
l1d,setup_slack_ns,0.003432
l1d,synth_cells,65831
l1d,timed_endpoints,42390
l1d,wire_length_um,701753
