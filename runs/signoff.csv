name,figure,value
creuse_ha,bench_full_end_ns,11981.7
creuse_ha,bench_full_start_ns,2574.9
creuse_ha,bench_idle_end_ns,13382.3
creuse_ha,bench_idle_start_ns,12206.3
creuse_ha,bench_latency_cycles,11
creuse_ha,bench_requests_per_cycle,1
creuse_ha,cell_area_um2,8359.11
creuse_ha,core_area_um2,75661.5
creuse_ha,die_area_um2,76968.8
creuse_ha,excepted_endpoints,4988
creuse_ha,exceptions,18
creuse_ha,hold_slack_ns,0.01426
creuse_ha,max_delays_ns,11.1765
creuse_ha,multicycles,15
creuse_ha,period_ns,1.1765
creuse_ha,power_mw,60.2022
creuse_ha,setup_slack_ns,0.105823
creuse_ha,synth_cells,38099
creuse_ha,timed_endpoints,79785
creuse_ha,wire_length_um,605746
ha_slice,bench_full_end_ns,11981.7
ha_slice,bench_full_start_ns,2574.9
ha_slice,bench_idle_end_ns,13382.3
ha_slice,bench_idle_start_ns,12206.3
ha_slice,bench_latency_cycles,11
ha_slice,bench_requests_per_cycle,1
ha_slice,cell_area_um2,4361.78
ha_slice,core_area_um2,7206.16
ha_slice,die_area_um2,11086.3
ha_slice,excepted_endpoints,0
ha_slice,exceptions,6
ha_slice,hold_slack_ns,0.016433
ha_slice,period_ns,1.1765
ha_slice,power_mw,10.8374
ha_slice,setup_slack_ns,0.047644
ha_slice,synth_cells,21514
ha_slice,timed_endpoints,41244
ha_slice,wire_length_um,192943
