name,figure,value
furth,bench_symbol_cycles,19096
furth,bench_tone_cycles,12
furth,cell_area_um2,567653
furth,core_area_um2,4.22253e+06
furth,die_area_um2,8.4681e+06
furth,excepted_endpoints,1594
furth,exceptions,12
furth,hold_slack_ns,0.007207
furth,max_delays_ns,11.428
furth,period_ns,11.428
furth,power_mw,49.596
furth,setup_slack_ns,0.111897
furth,synth_cells,30803
furth,timed_endpoints,18107
furth,wire_length_um,2.8045e+06
