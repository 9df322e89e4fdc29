name,figure,value
xpic,cell_area_um2,690314
xpic,core_area_um2,2.52047e+06
xpic,die_area_um2,2.60895e+06
xpic,hold_slack_ns,0.036867
xpic,period_ns,7.142
xpic,power_mw,36.6574
xpic,setup_slack_ns,0.13892
xpic,synth_cells,42823
