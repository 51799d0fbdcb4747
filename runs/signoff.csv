name,figure,value
gmme_tile,cell_area_um2,3782.24
gmme_tile,core_area_um2,6086.86
gmme_tile,die_area_um2,6449.73
gmme_tile,excepted_endpoints,0
gmme_tile,exceptions,1
gmme_tile,hold_slack_ns,0.010302
gmme_tile,period_ns,1
gmme_tile,power_mw,11.3266
gmme_tile,setup_slack_ns,0.007694
gmme_tile,synth_cells,25082
gmme_tile,timed_endpoints,14886
gmme_tile,wire_length_um,133090
gmme_top,bench_block_cycles,8464
gmme_top,bench_block_k,512
gmme_top,block_time_ratio,0.958333
gmme_top,cell_area_um2,6524.07
gmme_top,core_area_um2,178087
gmme_top,die_area_um2,179918
gmme_top,excepted_endpoints,686
gmme_top,exceptions,20
gmme_top,hold_slack_ns,0.010373
gmme_top,max_delays_ns,5
gmme_top,period_ns,1
gmme_top,power_mw,228.847
gmme_top,setup_slack_ns,0.028112
gmme_top,synth_cells,28755
gmme_top,timed_endpoints,28199
gmme_top,wire_length_um,321495
