name,figure,value
rae,bench_beats_per_kcycle,500
rae,bench_idle_end_ns,37501.9
rae,bench_idle_start_ns,35001.9
rae,bench_lanes,2
rae,bench_traffic_end_ns,34415.6
rae,bench_traffic_start_ns,1380.62
rae,cell_area_um2,15582.4
rae,core_area_um2,27234.9
rae,die_area_um2,27958.6
rae,excepted_endpoints,514
rae,exceptions,11
rae,hold_slack_ns,0.006297
rae,max_delays_ns,1.25
rae,period_ns,1.25
rae,power_mw,37.108
rae,setup_slack_ns,0.069777
rae,synth_cells,65743
rae,throughput_pct,100
rae,timed_endpoints,191180
rae,wire_length_um,650746
rae_eco1,bench_beats_per_kcycle,500
rae_eco1,bench_idle_end_ns,37501.9
rae_eco1,bench_idle_start_ns,35001.9
rae_eco1,bench_lanes,2
rae_eco1,bench_onebeat20_beats_per_kcycle,500
rae_eco1,bench_traffic_end_ns,34415.6
rae_eco1,bench_traffic_start_ns,1380.62
rae_eco1,cell_area_um2,16023.2
rae_eco1,core_area_um2,27234.9
rae_eco1,die_area_um2,27958.6
rae_eco1,excepted_endpoints,514
rae_eco1,exceptions,11
rae_eco1,hold_slack_ns,0.00608
rae_eco1,max_delays_ns,1.25
rae_eco1,period_ns,1.25
rae_eco1,power_mw,36.7334
rae_eco1,setup_slack_ns,0.063045
rae_eco1,synth_cells,68424
rae_eco1,throughput_pct,100
rae_eco1,timed_endpoints,195596
rae_eco1,wire_length_um,665728
rae_lanes4,bench_beats_per_kcycle,1000
rae_lanes4,bench_idle_end_ns,20853.1
rae_lanes4,bench_idle_start_ns,18353.1
rae_lanes4,bench_lanes,4
rae_lanes4,bench_traffic_end_ns,18028.1
rae_lanes4,bench_traffic_start_ns,1380.62
rae_lanes4,cell_area_um2,21504.5
rae_lanes4,core_area_um2,34698.8
rae_lanes4,die_area_um2,35515.1
rae_lanes4,excepted_endpoints,514
rae_lanes4,exceptions,11
rae_lanes4,hold_slack_ns,0.008159
rae_lanes4,max_delays_ns,1.25
rae_lanes4,period_ns,1.25
rae_lanes4,power_mw,48.701
rae_lanes4,setup_slack_ns,0.033461
rae_lanes4,synth_cells,94645
rae_lanes4,throughput_pct,100
rae_lanes4,timed_endpoints,250212
rae_lanes4,wire_length_um,926729
