name,figure,value
llc_slice,bench_hit_latency_cycles,12
llc_slice,bench_port_beats_per_1000_cycles,1000
llc_slice,bench_slice_lookups_per_1000_cycles,500
llc_slice,cell_area_um2,5699.66
llc_slice,core_area_um2,41488.4
llc_slice,die_area_um2,43274.4
llc_slice,excepted_endpoints,0
llc_slice,exceptions,4
llc_slice,hold_slack_ns,0.003491
llc_slice,period_ns,1.111
llc_slice,power_mw,56.6426
llc_slice,setup_slack_ns,0.034968
llc_slice,synth_cells,24634
llc_slice,timed_endpoints,35304
llc_slice,wire_length_um,474271
