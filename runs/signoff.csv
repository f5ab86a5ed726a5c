name,figure,value
furth,cell_area_um2,568996
furth,core_area_um2,4.22253e+06
furth,die_area_um2,8.4681e+06
furth,hold_slack_ns,0.01064
furth,period_ns,11.428
furth,setup_slack_ns,0.220037
