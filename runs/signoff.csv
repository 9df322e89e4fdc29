name,figure,value
xpic,bench_cycles_per_symbol,12
xpic,cell_area_um2,693244
xpic,core_area_um2,2.52047e+06
xpic,die_area_um2,2.60895e+06
xpic,excepted_endpoints,9556
xpic,exceptions,10
xpic,hold_slack_ns,0.037186
xpic,max_delays_ns,67.142
xpic,period_ns,7.142
xpic,power_mw,36.5374
xpic,setup_slack_ns,0.27465
xpic,synth_cells,43162
xpic,timed_endpoints,23619
xpic,wire_length_um,2.82285e+06
xpic_eco,bench_cycles_per_symbol,12
xpic_eco,cell_area_um2,696049
xpic_eco,core_area_um2,2.52047e+06
xpic_eco,die_area_um2,2.60895e+06
xpic_eco,excepted_endpoints,9574
xpic_eco,exceptions,10
xpic_eco,hold_slack_ns,0.037219
xpic_eco,max_delays_ns,67.142
xpic_eco,period_ns,7.142
xpic_eco,power_mw,36.6866
xpic_eco,setup_slack_ns,0.251997
xpic_eco,synth_cells,43461
xpic_eco,timed_endpoints,23680
xpic_eco,wire_length_um,2.87168e+06
