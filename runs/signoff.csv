name,figure,value
sxe,bench_cycles,15625
sxe,bench_pixels_per_cycle,2.137
sxe,cell_area_um2,9623.14
sxe,core_area_um2,37763.4
sxe,die_area_um2,39508.3
sxe,excepted_endpoints,0
sxe,exceptions,1
sxe,hold_slack_ns,0.007856
sxe,period_ns,0.941
sxe,power_mw,67.4099
sxe,setup_slack_ns,0.008397
sxe,synth_cells,60115
sxe,timed_endpoints,44304
sxe,wire_length_um,504348
