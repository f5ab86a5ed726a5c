name,figure,value
furth,bench_symbol_cycles,19096
furth,bench_tone_cycles,12
furth,cell_area_um2,567058
furth,core_area_um2,4.22253e+06
furth,die_area_um2,8.4681e+06
furth,excepted_endpoints,1624
furth,exceptions,12
furth,hold_slack_ns,0.026691
furth,max_delays_ns,11.428
furth,period_ns,11.428
furth,power_mw,50.3876
furth,setup_slack_ns,0.148332
furth,synth_cells,30833
furth,timed_endpoints,18197
furth,wire_length_um,2.81311e+06
