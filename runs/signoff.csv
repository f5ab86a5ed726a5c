name,figure,value
furth,bench_symbol_cycles,19096
furth,bench_tone_cycles,12
furth,cell_area_um2,569987
furth,core_area_um2,4.22352e+06
furth,die_area_um2,8.4681e+06
furth,excepted_endpoints,1516
furth,exceptions,11
furth,hold_slack_ns,0.08066
furth,max_delays_ns,11.428
furth,period_ns,11.428
furth,power_mw,49.9607
furth,setup_slack_ns,0.304184
furth,synth_cells,30621
furth,timed_endpoints,18102
furth,wire_length_um,2.98277e+06
