name,figure,value
frltx,bench_cycles,18734
frltx,bench_link_chars_per_kcycle,2666
frltx,cell_area_um2,3154.18
frltx,core_area_um2,11281.5
frltx,die_area_um2,12170.8
frltx,excepted_endpoints,4412
frltx,exceptions,55
frltx,hold_slack_ns,0.015794
frltx,max_delays_ns,26.367
frltx,period_ns,1
frltx,power_mw,46.2124
frltx,setup_slack_ns,0.12853
frltx,synth_cells,17853
frltx,timed_endpoints,30443
frltx,wire_length_um,160895
