name,figure,value
bgs_slice,bench_cycles_per_cell,1.774
bgs_slice,bench_fill_words_per_cell,1.314
bgs_slice,bench_lanes,28
bgs_slice,bench_latency_cycles,21
bgs_slice,bench_weighted_taps_per_cell,12
bgs_slice,cell_area_um2,4011.53
bgs_slice,core_area_um2,12862.2
bgs_slice,die_area_um2,13114.1
bgs_slice,excepted_endpoints,2904
bgs_slice,exceptions,9
bgs_slice,hold_slack_ns,0.01397
bgs_slice,max_delays_ns,2.829
bgs_slice,period_ns,0.943
bgs_slice,power_mw,26.3906
bgs_slice,setup_slack_ns,0.050151
bgs_slice,synth_cells,21378
bgs_slice,timed_endpoints,26380
bgs_slice,wire_length_um,179324
bgs_top,bench_cycles_per_cell,1.774
bgs_top,bench_fill_words_per_cell,1.314
bgs_top,bench_lanes,28
bgs_top,bench_latency_cycles,21
bgs_top,bench_weighted_taps_per_cell,12
bgs_top,cell_area_um2,5963.06
bgs_top,cell_rate_ratio,1.03483
bgs_top,core_area_um2,98550.7
bgs_top,die_area_um2,98587.2
bgs_top,excepted_endpoints,1098
bgs_top,exceptions,25
bgs_top,hold_slack_ns,0.012766
bgs_top,max_delays_ns,15.943
bgs_top,period_ns,0.943
bgs_top,power_mw,124.768
bgs_top,setup_slack_ns,0.034691
bgs_top,synth_cells,26324
bgs_top,timed_endpoints,51354
bgs_top,wire_length_um,392629
