name,figure,value
tpe,bench_row_cycles,65857
tpe,bench_row_cycles_limit,65859
tpe,cell_area_um2,7939.13
tpe,core_area_um2,35709.7
tpe,core_aspect,5
tpe,die_area_um2,36809.6
tpe,excepted_endpoints,1380
tpe,exceptions,10
tpe,hold_slack_ns,0.010167
tpe,max_delays_ns,0.9375
tpe,period_ns,0.9375
tpe,power_mw,53.7359
tpe,setup_slack_ns,0.052742
tpe,synth_cells,45055
tpe,timed_endpoints,46302
tpe,wire_length_um,332044
