name,figure,value
bgs_slice,bench_cycles_per_cell,1.812
bgs_slice,bench_fill_words_per_cell,1.671
bgs_slice,bench_lanes,28
bgs_slice,bench_latency_cycles,21
bgs_slice,cell_area_um2,4217.29
bgs_slice,core_area_um2,13242.7
bgs_slice,die_area_um2,13497.6
bgs_slice,excepted_endpoints,2904
bgs_slice,exceptions,9
bgs_slice,hold_slack_ns,0.007568
bgs_slice,max_delays_ns,2.829
bgs_slice,period_ns,0.943
bgs_slice,power_mw,25.5553
bgs_slice,setup_slack_ns,0.029196
bgs_slice,synth_cells,25097
bgs_slice,timed_endpoints,26002
bgs_slice,wire_length_um,183467
