name,figure,value
bgs_slice,bench_cycles_per_cell,1.683
bgs_slice,bench_fill_words_per_cell,1.622
bgs_slice,bench_lanes,28
bgs_slice,bench_latency_cycles,21
bgs_slice,cell_area_um2,3963.85
bgs_slice,core_area_um2,12862.2
bgs_slice,die_area_um2,13114.1
bgs_slice,excepted_endpoints,2904
bgs_slice,exceptions,9
bgs_slice,hold_slack_ns,0.014964
bgs_slice,max_delays_ns,2.829
bgs_slice,period_ns,0.943
bgs_slice,power_mw,25.7498
bgs_slice,setup_slack_ns,0.044395
bgs_slice,synth_cells,21313
bgs_slice,timed_endpoints,26344
bgs_slice,wire_length_um,174168
bgs_top,bench_cycles_per_cell,1.683
bgs_top,bench_fill_words_per_cell,1.622
bgs_top,bench_lanes,28
bgs_top,bench_latency_cycles,21
bgs_top,cell_area_um2,5758.59
bgs_top,cell_rate_ratio,0.98175
bgs_top,core_area_um2,98550.7
bgs_top,die_area_um2,98587.2
bgs_top,excepted_endpoints,1098
bgs_top,exceptions,25
bgs_top,hold_slack_ns,0.009997
bgs_top,max_delays_ns,15.943
bgs_top,period_ns,0.943
bgs_top,power_mw,122.368
bgs_top,setup_slack_ns,0.06327
bgs_top,synth_cells,26344
bgs_top,timed_endpoints,51348
bgs_top,wire_length_um,387318
