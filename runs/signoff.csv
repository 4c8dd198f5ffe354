name,figure,value
creuse_ha,bench_full_end_ns,11981.7
creuse_ha,bench_full_start_ns,2574.9
creuse_ha,bench_idle_end_ns,13382.3
creuse_ha,bench_idle_start_ns,12206.3
creuse_ha,bench_latency_cycles,11
creuse_ha,bench_requests_per_cycle,1
creuse_ha,cell_area_um2,8337.85
creuse_ha,core_area_um2,75661.5
creuse_ha,die_area_um2,76968.8
creuse_ha,excepted_endpoints,5255
creuse_ha,exceptions,18
creuse_ha,hold_slack_ns,0.009006
creuse_ha,max_delays_ns,11.1765
creuse_ha,multicycles,15
creuse_ha,period_ns,1.1765
creuse_ha,power_mw,59.8101
creuse_ha,setup_slack_ns,0.069185
creuse_ha,synth_cells,37885
creuse_ha,timed_endpoints,93019
creuse_ha,wire_length_um,599792
ha_slice,bench_full_end_ns,11981.7
ha_slice,bench_full_start_ns,2574.9
ha_slice,bench_idle_end_ns,13382.3
ha_slice,bench_idle_start_ns,12206.3
ha_slice,bench_latency_cycles,11
ha_slice,bench_requests_per_cycle,1
ha_slice,cell_area_um2,4371.83
ha_slice,core_area_um2,7206.16
ha_slice,die_area_um2,11086.3
ha_slice,excepted_endpoints,0
ha_slice,exceptions,5
ha_slice,hold_slack_ns,0.017763
ha_slice,period_ns,1.1765
ha_slice,power_mw,10.8671
ha_slice,setup_slack_ns,0.064673
ha_slice,synth_cells,21577
ha_slice,timed_endpoints,48091
ha_slice,wire_length_um,195297
