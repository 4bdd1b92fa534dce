name,figure,value
prach_tile,bench_cycles,26907
prach_tile,bench_root_cycles,2400
prach_tile,cell_area_um2,4178.09
prach_tile,core_area_um2,21275.6
prach_tile,die_area_um2,21600
prach_tile,excepted_endpoints,0
prach_tile,exceptions,2
prach_tile,hold_slack_ns,0.012055
prach_tile,period_ns,0.8
prach_tile,power_mw,33.6501
prach_tile,setup_slack_ns,0.022727
prach_tile,synth_cells,25441
prach_tile,tile_aspect_ratio,1.18519
prach_tile,timed_endpoints,18124
prach_tile,wire_length_um,188671
prach_top,bench_cycles,26907
prach_top,bench_root_cycles,2400
prach_top,cell_area_um2,5585.01
prach_top,core_area_um2,205937
prach_top,die_area_um2,209279
prach_top,excepted_endpoints,332
prach_top,exceptions,14
prach_top,hold_slack_ns,0.008618
prach_top,max_delays_ns,0.842
prach_top,period_ns,0.842
prach_top,power_mw,278.763
prach_top,setup_slack_ns,0.012574
prach_top,synth_cells,27373
prach_top,timed_endpoints,38740
prach_top,wire_length_um,224821
