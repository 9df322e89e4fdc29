name,figure,value
xpic,bench_cycles_per_symbol,12
xpic,cell_area_um2,746239
xpic,core_area_um2,2.52047e+06
xpic,die_area_um2,2.60895e+06
xpic,excepted_endpoints,10406
xpic,exceptions,10
xpic,hold_slack_ns,0.069368
xpic,max_delays_ns,67.142
xpic,period_ns,7.142
xpic,power_mw,27.4701
xpic,setup_slack_ns,0.519976
xpic,synth_cells,43075
xpic,timed_endpoints,25556
xpic,wire_length_um,2.92666e+06
xpic_eco,bench_cycles_per_symbol,12
xpic_eco,cell_area_um2,751314
xpic_eco,core_area_um2,2.52047e+06
xpic_eco,die_area_um2,2.60895e+06
xpic_eco,excepted_endpoints,10456
xpic_eco,exceptions,10
xpic_eco,hold_slack_ns,0.069261
xpic_eco,max_delays_ns,67.142
xpic_eco,period_ns,7.142
xpic_eco,power_mw,27.7497
xpic_eco,setup_slack_ns,0.486124
xpic_eco,synth_cells,43529
xpic_eco,timed_endpoints,25697
xpic_eco,wire_length_um,3.01338e+06
xpic_lanes3,bench_cycles_per_symbol,8
xpic_lanes3,cell_area_um2,835936
xpic_lanes3,core_area_um2,2.76623e+06
xpic_lanes3,die_area_um2,2.8589e+06
xpic_lanes3,excepted_endpoints,10778
xpic_lanes3,exceptions,10
xpic_lanes3,hold_slack_ns,0.076835
xpic_lanes3,max_delays_ns,67.142
xpic_lanes3,period_ns,7.142
xpic_lanes3,power_mw,38.5137
xpic_lanes3,setup_slack_ns,0.370528
xpic_lanes3,synth_cells,51754
xpic_lanes3,timed_endpoints,26474
xpic_lanes3,wire_length_um,3.22341e+06
xpic_lanes3_eco,bench_cycles_per_symbol,8
xpic_lanes3_eco,cell_area_um2,841152
xpic_lanes3_eco,core_area_um2,2.76623e+06
xpic_lanes3_eco,die_area_um2,2.8589e+06
xpic_lanes3_eco,excepted_endpoints,10828
xpic_lanes3_eco,exceptions,10
xpic_lanes3_eco,hold_slack_ns,0.078369
xpic_lanes3_eco,max_delays_ns,67.142
xpic_lanes3_eco,period_ns,7.142
xpic_lanes3_eco,power_mw,38.7939
xpic_lanes3_eco,setup_slack_ns,0.340161
xpic_lanes3_eco,synth_cells,52233
xpic_lanes3_eco,timed_endpoints,26615
xpic_lanes3_eco,wire_length_um,3.30407e+06
xpic_lanes3_meco,bench_cycles_per_symbol,8
xpic_lanes3_meco,cell_area_um2,835936
xpic_lanes3_meco,core_area_um2,2.76623e+06
xpic_lanes3_meco,die_area_um2,2.8589e+06
xpic_lanes3_meco,excepted_endpoints,10778
xpic_lanes3_meco,exceptions,10
xpic_lanes3_meco,hold_slack_ns,0.076166
xpic_lanes3_meco,max_delays_ns,67.142
xpic_lanes3_meco,period_ns,7.142
xpic_lanes3_meco,power_mw,38.6033
xpic_lanes3_meco,setup_slack_ns,0.32209
xpic_lanes3_meco,synth_cells,52233
xpic_lanes3_meco,timed_endpoints,26540
xpic_lanes3_meco,wire_length_um,3.27442e+06
xpic_meco,bench_cycles_per_symbol,12
xpic_meco,cell_area_um2,746239
xpic_meco,core_area_um2,2.52047e+06
xpic_meco,die_area_um2,2.60895e+06
xpic_meco,excepted_endpoints,10406
xpic_meco,exceptions,10
xpic_meco,hold_slack_ns,0.071008
xpic_meco,max_delays_ns,67.142
xpic_meco,period_ns,7.142
xpic_meco,power_mw,27.5716
xpic_meco,setup_slack_ns,0.370842
xpic_meco,synth_cells,43529
xpic_meco,timed_endpoints,25622
xpic_meco,wire_length_um,2.97711e+06
