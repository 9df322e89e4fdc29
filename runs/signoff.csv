name,figure,value
xpic,bench_cycles_per_symbol,12
xpic,cell_area_um2,702893
xpic,core_area_um2,2.52047e+06
xpic,die_area_um2,2.60895e+06
xpic,excepted_endpoints,9676
xpic,exceptions,10
xpic,hold_slack_ns,0.024021
xpic,max_delays_ns,67.142
xpic,period_ns,7.142
xpic,power_mw,25.7542
xpic,setup_slack_ns,0.330171
xpic,synth_cells,43285
xpic,timed_endpoints,23849
xpic,wire_length_um,2.9163e+06
xpic_eco,bench_cycles_per_symbol,12
xpic_eco,cell_area_um2,705832
xpic_eco,core_area_um2,2.52047e+06
xpic_eco,die_area_um2,2.60895e+06
xpic_eco,excepted_endpoints,9694
xpic_eco,exceptions,10
xpic_eco,hold_slack_ns,0.026647
xpic_eco,max_delays_ns,67.142
xpic_eco,period_ns,7.142
xpic_eco,power_mw,25.8966
xpic_eco,setup_slack_ns,0.222198
xpic_eco,synth_cells,43591
xpic_eco,timed_endpoints,23910
xpic_eco,wire_length_um,2.96383e+06
