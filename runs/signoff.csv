name,figure,value
sxe,bench_cycles,15625
sxe,bench_pixels_per_cycle,2.137
sxe,cell_area_um2,9468.22
sxe,core_area_um2,37763.4
sxe,die_area_um2,39508.3
sxe,excepted_endpoints,0
sxe,exceptions,2
sxe,hold_slack_ns,0.008305
sxe,period_ns,0.941
sxe,power_mw,66.547
sxe,setup_slack_ns,0.006726
sxe,synth_cells,60171
sxe,timed_endpoints,35848
sxe,wire_length_um,515426
