name,figure,value
furth,bench_symbol_cycles,19096
furth,bench_tone_cycles,12
furth,cell_area_um2,574181
furth,core_area_um2,4.22253e+06
furth,die_area_um2,8.4681e+06
furth,excepted_endpoints,1646
furth,exceptions,12
furth,hold_slack_ns,0.06135
furth,max_delays_ns,11.428
furth,period_ns,11.428
furth,power_mw,48.6107
furth,setup_slack_ns,0.016295
furth,synth_cells,30826
furth,timed_endpoints,18263
furth,wire_length_um,2.85916e+06
