name,figure,value
llc_cluster,bench_hit_latency_cycles,12
llc_cluster,bench_port_beats_per_1000_cycles,1000
llc_cluster,bench_slice_lookups_per_1000_cycles,500
llc_cluster,cell_area_um2,9064.52
llc_cluster,core_area_um2,83145.7
llc_cluster,die_area_um2,464150
llc_cluster,excepted_endpoints,2
llc_cluster,exceptions,8
llc_cluster,hold_slack_ns,0.014381
llc_cluster,max_delays_ns,1.111
llc_cluster,period_ns,1.111
llc_cluster,power_mw,478.372
llc_cluster,setup_slack_ns,0
llc_cluster,synth_cells,25091
llc_cluster,timed_endpoints,63093
llc_cluster,wire_length_um,2.08722e+06
llc_slice,bench_hit_latency_cycles,12
llc_slice,bench_port_beats_per_1000_cycles,1000
llc_slice,bench_slice_lookups_per_1000_cycles,500
llc_slice,cell_area_um2,5647.91
llc_slice,core_area_um2,41488.4
llc_slice,die_area_um2,43274.4
llc_slice,excepted_endpoints,0
llc_slice,exceptions,4
llc_slice,hold_slack_ns,0.009917
llc_slice,period_ns,1.111
llc_slice,power_mw,56.4175
llc_slice,setup_slack_ns,0.018285
llc_slice,synth_cells,24465
llc_slice,timed_endpoints,35304
llc_slice,wire_length_um,472097
