name,figure,value
bgs_slice,bench_cycles_per_cell,1.812
bgs_slice,bench_fill_words_per_cell,1.671
bgs_slice,bench_lanes,28
bgs_slice,bench_latency_cycles,21
bgs_slice,cell_area_um2,3967.04
bgs_slice,core_area_um2,12862.2
bgs_slice,die_area_um2,13114.1
bgs_slice,excepted_endpoints,2904
bgs_slice,exceptions,9
bgs_slice,hold_slack_ns,0.014279
bgs_slice,max_delays_ns,2.829
bgs_slice,period_ns,0.943
bgs_slice,power_mw,24.6337
bgs_slice,setup_slack_ns,0.034197
bgs_slice,synth_cells,21313
bgs_slice,timed_endpoints,26344
bgs_slice,wire_length_um,173186
bgs_top,bench_cycles_per_cell,1.812
bgs_top,bench_fill_words_per_cell,1.671
bgs_top,bench_lanes,28
bgs_top,bench_latency_cycles,21
bgs_top,cell_area_um2,5400.93
bgs_top,cell_rate_ratio,1.057
bgs_top,core_area_um2,98550.7
bgs_top,die_area_um2,98587.2
bgs_top,excepted_endpoints,1098
bgs_top,exceptions,25
bgs_top,hold_slack_ns,0.005444
bgs_top,max_delays_ns,15.943
bgs_top,period_ns,0.943
bgs_top,power_mw,117.737
bgs_top,setup_slack_ns,0.010246
bgs_top,synth_cells,25230
bgs_top,timed_endpoints,50748
bgs_top,wire_length_um,383553
