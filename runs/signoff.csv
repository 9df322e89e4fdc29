name,figure,value
xpic,bench_cycles_per_symbol,12
xpic,cell_area_um2,731924
xpic,core_area_um2,2.52047e+06
xpic,die_area_um2,2.60895e+06
xpic,excepted_endpoints,9724
xpic,exceptions,10
xpic,hold_slack_ns,0.038575
xpic,max_delays_ns,67.142
xpic,period_ns,7.142
xpic,power_mw,27.0679
xpic,setup_slack_ns,0.366093
xpic,synth_cells,43285
xpic,timed_endpoints,23921
xpic,wire_length_um,2.98517e+06
xpic_eco,bench_cycles_per_symbol,12
xpic_eco,cell_area_um2,734790
xpic_eco,core_area_um2,2.52047e+06
xpic_eco,die_area_um2,2.60895e+06
xpic_eco,excepted_endpoints,9742
xpic_eco,exceptions,10
xpic_eco,hold_slack_ns,0.034948
xpic_eco,max_delays_ns,67.142
xpic_eco,period_ns,7.142
xpic_eco,power_mw,27.2206
xpic_eco,setup_slack_ns,0.256817
xpic_eco,synth_cells,43591
xpic_eco,timed_endpoints,23982
xpic_eco,wire_length_um,3.03563e+06
xpic_meco,bench_cycles_per_symbol,12
xpic_meco,cell_area_um2,731924
xpic_meco,core_area_um2,2.52047e+06
xpic_meco,die_area_um2,2.60895e+06
xpic_meco,excepted_endpoints,9724
xpic_meco,exceptions,10
xpic_meco,hold_slack_ns,0.040979
xpic_meco,max_delays_ns,67.142
xpic_meco,period_ns,7.142
xpic_meco,power_mw,27.1638
xpic_meco,setup_slack_ns,0.201254
xpic_meco,synth_cells,43591
xpic_meco,timed_endpoints,23955
xpic_meco,wire_length_um,3.01492e+06
