name,figure,value
mts,bench_chunk_cycles,2388
mts,cell_area_um2,9454.36
mts,core_area_um2,36397.3
mts,die_area_um2,38075
mts,excepted_endpoints,8
mts,exceptions,6
mts,hold_slack_ns,-0.004194
mts,max_delays_ns,0.5
mts,period_ns,1
mts,power_mw,71.0254
mts,setup_slack_ns,0.04048
mts,synth_cells,48935
mts,timed_endpoints,51066
mts,wire_length_um,667426
