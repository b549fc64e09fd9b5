name,figure,value
bgs_slice,cell_area_um2,4216.59
bgs_slice,core_area_um2,12253.3
bgs_slice,die_area_um2,12500.6
bgs_slice,hold_slack_ns,0.008378
bgs_slice,period_ns,0.943
bgs_slice,power_mw,24.8782
bgs_slice,setup_slack_ns,0.029428
bgs_slice,wire_length_um,192400
