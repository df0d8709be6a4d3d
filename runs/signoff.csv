name,figure,value
sxe,bench_cycles,15625
sxe,bench_pixels_per_cycle,2.137
sxe,cell_area_um2,9709.64
sxe,core_area_um2,37763.4
sxe,die_area_um2,39508.3
sxe,excepted_endpoints,0
sxe,exceptions,1
sxe,hold_slack_ns,0.005703
sxe,period_ns,0.941
sxe,power_mw,67.3984
sxe,setup_slack_ns,0.007168
sxe,synth_cells,60117
sxe,timed_endpoints,44284
sxe,wire_length_um,514268
