name,figure,value
mts,bench_chunk_cycles,2388
mts,cell_area_um2,8890.61
mts,core_area_um2,36397.3
mts,die_area_um2,38075
mts,excepted_endpoints,8
mts,exceptions,5
mts,hold_slack_ns,0.001618
mts,max_delays_ns,0.5
mts,period_ns,0.909
mts,power_mw,73.9219
mts,setup_slack_ns,0.00926
mts,synth_cells,48456
mts,timed_endpoints,64049
mts,wire_length_um,640176
mts_eco1,bench_chunk_cycles,2388
mts_eco1,cell_area_um2,9930.07
mts_eco1,core_area_um2,36397.3
mts_eco1,die_area_um2,38075
mts_eco1,excepted_endpoints,8
mts_eco1,exceptions,6
mts_eco1,hold_slack_ns,0.007235
mts_eco1,max_delays_ns,0.5
mts_eco1,period_ns,1
mts_eco1,power_mw,75.9642
mts_eco1,setup_slack_ns,0.006296
mts_eco1,synth_cells,49030
mts_eco1,timed_endpoints,52068
mts_eco1,wire_length_um,656497
