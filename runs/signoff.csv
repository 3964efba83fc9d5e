name,figure,value
aps_slice,bench_cycles,10204
aps_slice,bench_latency_cycles,9
aps_slice,bench_slice_gbps,103.1
aps_slice,cell_area_um2,6576.18
aps_slice,core_area_um2,25166.2
aps_slice,die_area_um2,25978.1
aps_slice,excepted_endpoints,0
aps_slice,exceptions,1
aps_slice,hold_slack_ns,0.00735
aps_slice,period_ns,0.941
aps_slice,power_mw,74.9827
aps_slice,setup_slack_ns,0.044977
aps_slice,synth_cells,41654
aps_slice,timed_endpoints,39744
aps_slice,wire_length_um,304572
aps_top,bench_cycles,10204
aps_top,bench_latency_cycles,9
aps_top,bench_slice_gbps,103.1
aps_top,cell_area_um2,3154.85
aps_top,core_area_um2,362125
aps_top,die_area_um2,365820
aps_top,excepted_endpoints,58
aps_top,exceptions,7
aps_top,hold_slack_ns,-0.2359
aps_top,max_delays_ns,0.941
aps_top,period_ns,0.941
aps_top,power_mw,467.245
aps_top,setup_slack_ns,-0.602435
aps_top,synth_cells,11678
aps_top,timed_endpoints,27319
aps_top,wire_length_um,275241
