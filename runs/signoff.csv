name,figure,value
dxu,bench_add_interval_cycles,1
dxu,bench_add_latency_cycles,8
dxu,bench_mul_busy_cycles,24
dxu,bench_virus_cycles,20000
dxu,bench_virus_end_ns,24067.4
dxu,bench_virus_start_ns,547.428
dxu,cell_area_um2,6069.89
dxu,core_area_um2,17854.7
dxu,die_area_um2,18453
dxu,excepted_endpoints,2411
dxu,exceptions,19
dxu,hold_slack_ns,-0.147492
dxu,max_delays_ns,1.176
dxu,period_ns,1.176
dxu,power_mw,47.957
dxu,setup_slack_ns,-0.093118
dxu,synth_cells,40520
dxu,timed_endpoints,42974
dxu,wire_length_um,343254
dxu_eco1,bench_add_interval_cycles,1
dxu_eco1,bench_add_latency_cycles,8
dxu_eco1,bench_mul_busy_cycles,24
dxu_eco1,bench_virus_cycles,20000
dxu_eco1,bench_virus_end_ns,24067.4
dxu_eco1,bench_virus_start_ns,547.428
dxu_eco1,cell_area_um2,6376.17
dxu_eco1,core_area_um2,17854.7
dxu_eco1,die_area_um2,18453
dxu_eco1,excepted_endpoints,198
dxu_eco1,exceptions,15
dxu_eco1,hold_slack_ns,0.011208
dxu_eco1,max_delays_ns,1.176
dxu_eco1,period_ns,1.176
dxu_eco1,power_mw,48.3989
dxu_eco1,setup_slack_ns,0.028976
dxu_eco1,synth_cells,40520
dxu_eco1,timed_endpoints,42746
dxu_eco1,wire_length_um,359686
dxu_eco2,bench_add_interval_cycles,1
dxu_eco2,bench_add_latency_cycles,8
dxu_eco2,bench_mul_busy_cycles,24
dxu_eco2,bench_virus_cycles,20000
dxu_eco2,bench_virus_end_ns,24067.4
dxu_eco2,bench_virus_start_ns,547.428
dxu_eco2,cell_area_um2,6069.89
dxu_eco2,core_area_um2,17854.7
dxu_eco2,die_area_um2,18453
dxu_eco2,excepted_endpoints,2415
dxu_eco2,exceptions,19
dxu_eco2,hold_slack_ns,-0.148639
dxu_eco2,max_delays_ns,1.176
dxu_eco2,period_ns,1.176
dxu_eco2,power_mw,47.958
dxu_eco2,setup_slack_ns,-0.093188
dxu_eco2,synth_cells,40539
dxu_eco2,timed_endpoints,42977
dxu_eco2,wire_length_um,343447
dxu_eco3,bench_add_interval_cycles,1
dxu_eco3,bench_add_latency_cycles,8
dxu_eco3,bench_mul_busy_cycles,24
dxu_eco3,bench_virus_cycles,20000
dxu_eco3,bench_virus_end_ns,24067.4
dxu_eco3,bench_virus_start_ns,547.428
dxu_eco3,cell_area_um2,6079.1
dxu_eco3,core_area_um2,17854.7
dxu_eco3,die_area_um2,18453
dxu_eco3,excepted_endpoints,2511
dxu_eco3,exceptions,19
dxu_eco3,hold_slack_ns,0.008632
dxu_eco3,max_delays_ns,1.176
dxu_eco3,period_ns,1.176
dxu_eco3,power_mw,47.958
dxu_eco3,setup_slack_ns,0.06839
dxu_eco3,synth_cells,41569
dxu_eco3,timed_endpoints,42977
dxu_eco3,wire_length_um,343717
