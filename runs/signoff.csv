name,figure,value
rae,bench_beats_per_kcycle,500
rae,bench_idle_end_ns,37501.9
rae,bench_idle_start_ns,35001.9
rae,bench_lanes,2
rae,bench_traffic_end_ns,34415.6
rae,bench_traffic_start_ns,1380.62
rae,cell_area_um2,15083.3
rae,core_area_um2,27234.9
rae,die_area_um2,27958.6
rae,excepted_endpoints,522
rae,exceptions,11
rae,hold_slack_ns,0.008276
rae,max_delays_ns,1.25
rae,period_ns,1.25
rae,power_mw,37.344
rae,setup_slack_ns,0.104111
rae,synth_cells,57073
rae,throughput_pct,100
rae,timed_endpoints,184246
rae,wire_length_um,566744
