name,figure,value
furth,bench_symbol_cycles,19096
furth,bench_tone_cycles,12
furth,cell_area_um2,569370
furth,core_area_um2,4.22253e+06
furth,die_area_um2,8.4681e+06
furth,excepted_endpoints,1624
furth,exceptions,12
furth,hold_slack_ns,0.042548
furth,max_delays_ns,11.428
furth,period_ns,11.428
furth,power_mw,50.4271
furth,setup_slack_ns,0.186835
furth,synth_cells,30833
furth,timed_endpoints,18197
furth,wire_length_um,2.83029e+06
