name,figure,value
frltx,bench_cycles,18734
frltx,bench_link_chars_per_kcycle,2666
frltx,cell_area_um2,3160.1
frltx,core_area_um2,11281.5
frltx,die_area_um2,12170.8
frltx,excepted_endpoints,4392
frltx,exceptions,55
frltx,hold_slack_ns,0.020493
frltx,max_delays_ns,26.367
frltx,period_ns,1
frltx,setup_slack_ns,0.105913
frltx,synth_cells,18014
frltx,timed_endpoints,30420
frltx,wire_length_um,158794
