name,figure,value
clu,bench_latency_cycles,160
clu,bench_region_interval_cycles,96
clu,cell_area_um2,7614.36
clu,core_area_um2,40287.1
clu,die_area_um2,41166.3
clu,excepted_endpoints,324
clu,exceptions,26
clu,hold_slack_ns,0.008358
clu,max_delays_ns,1.176
clu,period_ns,1.176
clu,power_mw,57.9457
clu,setup_slack_ns,0.08625
clu,synth_cells,50021
clu,timed_endpoints,34078
clu,wire_length_um,529716
