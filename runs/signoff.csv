name,figure,value
prach_tile,bench_cycles,26907
prach_tile,bench_root_cycles,2400
prach_tile,cell_area_um2,4073.37
prach_tile,core_area_um2,21275.6
prach_tile,die_area_um2,21600
prach_tile,excepted_endpoints,0
prach_tile,exceptions,2
prach_tile,hold_slack_ns,0.010506
prach_tile,logic_power_mw,5.14457
prach_tile,period_ns,0.941
prach_tile,power_mw,31.1691
prach_tile,setup_slack_ns,0.032112
prach_tile,synth_cells,24255
prach_tile,tile_aspect_ratio,1.18519
prach_tile,timed_endpoints,17808
prach_tile,wire_length_um,187105
prach_top,bench_cycles,26907
prach_top,bench_root_cycles,2400
prach_top,cell_area_um2,5556.04
prach_top,core_area_um2,205937
prach_top,die_area_um2,209279
prach_top,excepted_endpoints,328
prach_top,exceptions,14
prach_top,hold_slack_ns,0.013619
prach_top,max_delays_ns,0.941
prach_top,period_ns,0.941
prach_top,power_mw,257.351
prach_top,setup_slack_ns,0.02805
prach_top,synth_cells,26907
prach_top,timed_endpoints,38466
prach_top,wire_length_um,236125
