name,figure,value
frltx,bench_cycles,18734
frltx,bench_link_chars_per_kcycle,2666
frltx,cell_area_um2,3103.79
frltx,core_area_um2,11281.5
frltx,die_area_um2,12170.8
frltx,excepted_endpoints,4326
frltx,exceptions,55
frltx,hold_slack_ns,0.016258
frltx,max_delays_ns,26.367
frltx,period_ns,1
frltx,power_mw,51.1381
frltx,setup_slack_ns,0.115962
frltx,synth_cells,17973
frltx,timed_endpoints,29853
frltx,wire_length_um,158834
frltx_21,bench_cycles,18734
frltx_21,bench_link_chars_per_kcycle,2666
frltx_21,cell_area_um2,3103.79
frltx_21,core_area_um2,11281.5
frltx_21,die_area_um2,12170.8
frltx_21,excepted_endpoints,4326
frltx_21,exceptions,55
frltx_21,hold_slack_ns,0.015874
frltx_21,max_delays_ns,26.367
frltx_21,period_ns,1
frltx_21,power_mw,46.1084
frltx_21,setup_slack_ns,0.107234
frltx_21,synth_cells,17989
frltx_21,timed_endpoints,29853
frltx_21,wire_length_um,158964
frltx_eco,bench_cycles,18734
frltx_eco,bench_link_chars_per_kcycle,2666
frltx_eco,cell_area_um2,3097.39
frltx_eco,core_area_um2,11281.5
frltx_eco,die_area_um2,12170.8
frltx_eco,excepted_endpoints,4326
frltx_eco,exceptions,55
frltx_eco,hold_slack_ns,0.010277
frltx_eco,max_delays_ns,26.367
frltx_eco,period_ns,1
frltx_eco,power_mw,82.3449
frltx_eco,setup_slack_ns,0.099106
frltx_eco,synth_cells,17911
frltx_eco,timed_endpoints,29793
frltx_eco,wire_length_um,159686
