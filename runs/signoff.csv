name,figure,value
clu,bench_latency_cycles,167
clu,bench_region_interval_cycles,96
clu,bench_traffic_end_ns,54463.5
clu,bench_traffic_start_ns,48283.6
clu,cell_area_um2,7493.73
clu,core_area_um2,40287.1
clu,die_area_um2,41166.3
clu,excepted_endpoints,324
clu,exceptions,26
clu,hold_slack_ns,0.008813
clu,max_delays_ns,1.176
clu,period_ns,1.176
clu,power_mw,59.9439
clu,setup_slack_ns,0.067852
clu,synth_cells,49201
clu,timed_endpoints,34138
clu,wire_length_um,535920
clu_eco,bench_latency_cycles,167
clu_eco,bench_region_interval_cycles,96
clu_eco,bench_traffic_end_ns,54463.5
clu_eco,bench_traffic_start_ns,48283.6
clu_eco,cell_area_um2,7508.36
clu_eco,core_area_um2,40287.1
clu_eco,die_area_um2,41166.3
clu_eco,excepted_endpoints,324
clu_eco,exceptions,26
clu_eco,hold_slack_ns,0.008813
clu_eco,late_change_cells,121
clu_eco,max_delays_ns,1.176
clu_eco,period_ns,1.176
clu_eco,power_mw,59.7877
clu_eco,setup_slack_ns,0.067852
clu_eco,synth_cells,48400
clu_eco,timed_endpoints,34208
clu_eco,wire_length_um,538435
clu_fast,bench_latency_cycles,167
clu_fast,bench_region_interval_cycles,96
clu_fast,bench_traffic_end_ns,53536.5
clu_fast,bench_traffic_start_ns,48281.5
clu_fast,cell_area_um2,7572.85
clu_fast,core_area_um2,40287.1
clu_fast,die_area_um2,41166.3
clu_fast,excepted_endpoints,324
clu_fast,exceptions,26
clu_fast,hold_slack_ns,0.008496
clu_fast,max_delays_ns,1
clu_fast,period_ns,1
clu_fast,power_mw,40.3902
clu_fast,setup_slack_ns,0.055826
clu_fast,synth_cells,48744
clu_fast,timed_endpoints,32048
clu_fast,wire_length_um,545461
clu_lp,bench_latency_cycles,167
clu_lp,bench_region_interval_cycles,96
clu_lp,bench_traffic_end_ns,54463.5
clu_lp,bench_traffic_start_ns,48283.6
clu_lp,cell_area_um2,7457.54
clu_lp,core_area_um2,40287.1
clu_lp,die_area_um2,41166.3
clu_lp,excepted_endpoints,324
clu_lp,exceptions,26
clu_lp,hold_slack_ns,0.007969
clu_lp,max_delays_ns,1.176
clu_lp,period_ns,1.176
clu_lp,power_mw,38.4017
clu_lp,setup_slack_ns,0.074773
clu_lp,synth_cells,48410
clu_lp,timed_endpoints,32012
clu_lp,wire_length_um,542075
clu_metal,bench_latency_cycles,167
clu_metal,bench_region_interval_cycles,96
clu_metal,bench_traffic_end_ns,53536.5
clu_metal,bench_traffic_start_ns,48281.5
clu_metal,cell_area_um2,7572.85
clu_metal,core_area_um2,40287.1
clu_metal,die_area_um2,41166.3
clu_metal,excepted_endpoints,324
clu_metal,exceptions,26
clu_metal,hold_slack_ns,0.008475
clu_metal,max_delays_ns,1
clu_metal,metal_only_cells,0
clu_metal,period_ns,1
clu_metal,power_mw,40.3908
clu_metal,setup_slack_ns,0.055826
clu_metal,synth_cells,48673
clu_metal,timed_endpoints,32054
clu_metal,wire_length_um,546540
