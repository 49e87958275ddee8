name,figure,value
tpe,bench_row_cycles,65857
tpe,bench_row_cycles_limit,65859
tpe,cell_area_um2,8072.89
tpe,core_area_um2,35709.7
tpe,core_aspect,5
tpe,die_area_um2,36809.6
tpe,excepted_endpoints,1382
tpe,exceptions,10
tpe,hold_slack_ns,0.012142
tpe,max_delays_ns,0.9375
tpe,period_ns,0.9375
tpe,power_mw,52.5258
tpe,setup_slack_ns,0.071889
tpe,synth_cells,44989
tpe,timed_endpoints,46529
tpe,wire_length_um,339608
