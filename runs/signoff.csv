name,figure,value
aps_slice,bench_cycles,19322
aps_slice,bench_latency_cycles,9
aps_slice,bench_slice_gbps,103.06
aps_slice,cell_area_um2,7140.32
aps_slice,core_area_um2,25166.2
aps_slice,die_area_um2,25978.1
aps_slice,excepted_endpoints,0
aps_slice,exceptions,1
aps_slice,hold_slack_ns,0.000198
aps_slice,period_ns,0.941
aps_slice,power_mw,77.732
aps_slice,setup_slack_ns,0.009162
aps_slice,synth_cells,46454
aps_slice,timed_endpoints,41554
aps_slice,wire_length_um,341393
aps_top,bench_cycles,19322
aps_top,bench_latency_cycles,9
aps_top,bench_slice_gbps,103.06
aps_top,cell_area_um2,2878.28
aps_top,core_area_um2,362125
aps_top,die_area_um2,365820
aps_top,excepted_endpoints,78
aps_top,exceptions,9
aps_top,hold_slack_ns,0.001567
aps_top,max_delays_ns,0.941
aps_top,period_ns,0.941
aps_top,power_mw,482.186
aps_top,setup_slack_ns,0.019216
aps_top,synth_cells,11690
aps_top,timed_endpoints,27301
aps_top,wire_length_um,277711
