name,figure,value
xpic,bench_cycles_per_symbol,12
xpic,cell_area_um2,761228
xpic,core_area_um2,2.52047e+06
xpic,die_area_um2,2.60895e+06
xpic,excepted_endpoints,10368
xpic,exceptions,10
xpic,hold_slack_ns,0.084179
xpic,max_delays_ns,67.142
xpic,period_ns,7.142
xpic,power_mw,27.9683
xpic,setup_slack_ns,0.439111
xpic,synth_cells,44596
xpic,timed_endpoints,25451
xpic,wire_length_um,3.01089e+06
xpic_eco,bench_cycles_per_symbol,12
xpic_eco,cell_area_um2,766366
xpic_eco,core_area_um2,2.52047e+06
xpic_eco,die_area_um2,2.60895e+06
xpic_eco,excepted_endpoints,10418
xpic_eco,exceptions,10
xpic_eco,hold_slack_ns,0.086131
xpic_eco,max_delays_ns,67.142
xpic_eco,period_ns,7.142
xpic_eco,power_mw,28.2399
xpic_eco,setup_slack_ns,0.1681
xpic_eco,synth_cells,45065
xpic_eco,timed_endpoints,25592
xpic_eco,wire_length_um,3.0913e+06
xpic_lanes3,bench_cycles_per_symbol,8
xpic_lanes3,cell_area_um2,837634
xpic_lanes3,core_area_um2,2.76623e+06
xpic_lanes3,die_area_um2,2.8589e+06
xpic_lanes3,excepted_endpoints,10736
xpic_lanes3,exceptions,10
xpic_lanes3,hold_slack_ns,0.080395
xpic_lanes3,max_delays_ns,67.142
xpic_lanes3,period_ns,7.142
xpic_lanes3,power_mw,37.9708
xpic_lanes3,setup_slack_ns,0.343952
xpic_lanes3,synth_cells,51998
xpic_lanes3,timed_endpoints,26369
xpic_lanes3,wire_length_um,3.26007e+06
xpic_lanes3_eco,bench_cycles_per_symbol,8
xpic_lanes3_eco,cell_area_um2,842782
xpic_lanes3_eco,core_area_um2,2.76623e+06
xpic_lanes3_eco,die_area_um2,2.8589e+06
xpic_lanes3_eco,excepted_endpoints,10786
xpic_lanes3_eco,exceptions,10
xpic_lanes3_eco,hold_slack_ns,0.0991
xpic_lanes3_eco,max_delays_ns,67.142
xpic_lanes3_eco,period_ns,7.142
xpic_lanes3_eco,power_mw,38.2869
xpic_lanes3_eco,setup_slack_ns,0.171775
xpic_lanes3_eco,synth_cells,52462
xpic_lanes3_eco,timed_endpoints,26510
xpic_lanes3_eco,wire_length_um,3.34453e+06
xpic_lanes3_meco,bench_cycles_per_symbol,8
xpic_lanes3_meco,cell_area_um2,837634
xpic_lanes3_meco,core_area_um2,2.76623e+06
xpic_lanes3_meco,die_area_um2,2.8589e+06
xpic_lanes3_meco,excepted_endpoints,10736
xpic_lanes3_meco,exceptions,10
xpic_lanes3_meco,hold_slack_ns,0.082695
xpic_lanes3_meco,max_delays_ns,67.142
xpic_lanes3_meco,period_ns,7.142
xpic_lanes3_meco,power_mw,38.0725
xpic_lanes3_meco,setup_slack_ns,0.332169
xpic_lanes3_meco,synth_cells,52462
xpic_lanes3_meco,timed_endpoints,26435
xpic_lanes3_meco,wire_length_um,3.31034e+06
xpic_meco,bench_cycles_per_symbol,12
xpic_meco,cell_area_um2,761228
xpic_meco,core_area_um2,2.52047e+06
xpic_meco,die_area_um2,2.60895e+06
xpic_meco,excepted_endpoints,10368
xpic_meco,exceptions,10
xpic_meco,hold_slack_ns,0.085591
xpic_meco,max_delays_ns,67.142
xpic_meco,period_ns,7.142
xpic_meco,power_mw,28.0643
xpic_meco,setup_slack_ns,0.309404
xpic_meco,synth_cells,45065
xpic_meco,timed_endpoints,25517
xpic_meco,wire_length_um,3.05899e+06
