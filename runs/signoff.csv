name,figure,value
furth,bench_symbol_cycles,19096
furth,bench_tone_cycles,12
furth,cell_area_um2,569825
furth,core_area_um2,4.22253e+06
furth,die_area_um2,8.4681e+06
furth,excepted_endpoints,1496
furth,exceptions,11
furth,hold_slack_ns,0.088694
furth,max_delays_ns,11.428
furth,period_ns,11.428
furth,power_mw,50.3173
furth,setup_slack_ns,0.027787
furth,synth_cells,30667
furth,timed_endpoints,18092
furth,wire_length_um,2.90479e+06
