name,figure,value
tpe,bench_row_cycles,65857
tpe,bench_row_cycles_limit,65859
tpe,cell_area_um2,8062.65
tpe,core_area_um2,35709.7
tpe,core_aspect,5
tpe,die_area_um2,36809.6
tpe,excepted_endpoints,1466
tpe,exceptions,10
tpe,hold_slack_ns,0.01147
tpe,max_delays_ns,0.9375
tpe,period_ns,0.9375
tpe,power_mw,51.4664
tpe,setup_slack_ns,0.071541
tpe,synth_cells,45159
tpe,timed_endpoints,46492
tpe,wire_length_um,336381
tpe_1200,bench_row_cycles,65857
tpe_1200,bench_row_cycles_limit,65859
tpe_1200,cell_area_um2,7936.51
tpe_1200,core_area_um2,35709.7
tpe_1200,core_aspect,5
tpe_1200,die_area_um2,36809.6
tpe_1200,excepted_endpoints,1470
tpe_1200,exceptions,10
tpe_1200,hold_slack_ns,0.011586
tpe_1200,max_delays_ns,0.8333
tpe_1200,period_ns,0.8333
tpe_1200,power_mw,55.5688
tpe_1200,setup_slack_ns,0.044405
tpe_1200,synth_cells,43426
tpe_1200,timed_endpoints,46498
tpe_1200,wire_length_um,325460
tpe_1200_eco,bench_row_cycles,65857
tpe_1200_eco,bench_row_cycles_limit,65859
tpe_1200_eco,cell_area_um2,8004.16
tpe_1200_eco,core_area_um2,35709.7
tpe_1200_eco,core_aspect,5
tpe_1200_eco,die_area_um2,36809.6
tpe_1200_eco,excepted_endpoints,1398
tpe_1200_eco,exceptions,10
tpe_1200_eco,hold_slack_ns,0.010645
tpe_1200_eco,max_delays_ns,0.8333
tpe_1200_eco,period_ns,0.8333
tpe_1200_eco,power_mw,56.5999
tpe_1200_eco,setup_slack_ns,0.043417
tpe_1200_eco,synth_cells,43426
tpe_1200_eco,timed_endpoints,46498
tpe_1200_eco,wire_length_um,329343
tpe_eco,bench_row_cycles,65857
tpe_eco,bench_row_cycles_limit,65859
tpe_eco,cell_area_um2,8072.89
tpe_eco,core_area_um2,35709.7
tpe_eco,core_aspect,5
tpe_eco,die_area_um2,36809.6
tpe_eco,excepted_endpoints,1404
tpe_eco,exceptions,10
tpe_eco,hold_slack_ns,0.012138
tpe_eco,max_delays_ns,0.9375
tpe_eco,period_ns,0.9375
tpe_eco,power_mw,52.6223
tpe_eco,setup_slack_ns,0.056958
tpe_eco,synth_cells,45159
tpe_eco,timed_endpoints,46590
tpe_eco,wire_length_um,343971
