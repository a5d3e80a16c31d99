name,figure,value
dm_top,bench_amplitudes_per_cycle,8
dm_top,bench_latency_cycles,257
dm_top,cell_area_um2,4628.51
dm_top,core_area_um2,30581.3
dm_top,die_area_um2,32207.2
dm_top,excepted_endpoints,834
dm_top,exceptions,14
dm_top,hold_slack_ns,0.005063
dm_top,max_delays_ns,0.941
dm_top,period_ns,0.941
dm_top,power_mw,54.8377
dm_top,setup_slack_ns,0.022189
dm_top,synth_cells,26390
dm_top,timed_endpoints,28874
dm_top,wire_length_um,176436
dm_top-g1125,bench_amplitudes_per_cycle,8
dm_top-g1125,bench_latency_cycles,257
dm_top-g1125,cell_area_um2,4639.4
dm_top-g1125,core_area_um2,30581.3
dm_top-g1125,die_area_um2,32207.2
dm_top-g1125,excepted_endpoints,834
dm_top-g1125,exceptions,14
dm_top-g1125,hold_slack_ns,0.009086
dm_top-g1125,max_delays_ns,0.888
dm_top-g1125,period_ns,0.888
dm_top-g1125,power_mw,56.629
dm_top-g1125,setup_slack_ns,0.014983
dm_top-g1125,synth_cells,26390
dm_top-g1125,timed_endpoints,28874
dm_top-g1125,wire_length_um,176923
