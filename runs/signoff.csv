name,figure,value
sxe,bench_cycles,15627
sxe,bench_pixels_per_cycle,2.1367
sxe,cell_area_um2,9790.82
sxe,core_area_um2,37763.4
sxe,die_area_um2,39508.3
sxe,excepted_endpoints,0
sxe,exceptions,1
sxe,hold_slack_ns,0.009998
sxe,period_ns,0.941
sxe,power_mw,67.4516
sxe,setup_slack_ns,0.006766
sxe,synth_cells,60203
sxe,timed_endpoints,44329
sxe,wire_length_um,518480
