name,figure,value
xpic,bench_cycles_per_symbol,12
xpic,cell_area_um2,698232
xpic,core_area_um2,2.52047e+06
xpic,die_area_um2,2.60895e+06
xpic,excepted_endpoints,9566
xpic,exceptions,10
xpic,hold_slack_ns,0.021173
xpic,max_delays_ns,67.142
xpic,period_ns,7.142
xpic,power_mw,37.0389
xpic,setup_slack_ns,0.424084
xpic,synth_cells,42756
xpic,timed_endpoints,23636
xpic,wire_length_um,2.73345e+06
