name,figure,value
gmme_tile,cell_area_um2,3761.6
gmme_tile,core_area_um2,6078.69
gmme_tile,die_area_um2,6449.73
gmme_tile,excepted_endpoints,0
gmme_tile,exceptions,1
gmme_tile,hold_slack_ns,0.014792
gmme_tile,period_ns,1
gmme_tile,power_mw,11.262
gmme_tile,setup_slack_ns,0.010308
gmme_tile,synth_cells,25024
gmme_tile,timed_endpoints,14886
gmme_tile,wire_length_um,129861
