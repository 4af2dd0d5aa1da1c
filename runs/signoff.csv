name,figure,value
atr_chip,bench_pass_cycles,411628
atr_chip,cell_area_um2,736732
atr_chip,core_area_um2,5.56356e+06
atr_chip,die_area_um2,9.51402e+06
atr_chip,excepted_endpoints,114
atr_chip,exceptions,16
atr_chip,hold_slack_ns,0.097619
atr_chip,max_delays_ns,10.333
atr_chip,multicycles,33
atr_chip,period_ns,8.333
atr_chip,power_mw,58.2919
atr_chip,setup_slack_ns,0.294373
atr_chip,synth_cells,22140
atr_chip,timed_endpoints,44493
atr_chip,wire_length_um,3.27079e+06
atr_corr,bench_pass_cycles,411628
atr_corr,cell_area_um2,271407
atr_corr,core_area_um2,436294
atr_corr,die_area_um2,450697
atr_corr,excepted_endpoints,0
atr_corr,exceptions,4
atr_corr,hold_slack_ns,0.143079
atr_corr,period_ns,8.333
atr_corr,power_mw,21.7008
atr_corr,setup_slack_ns,0.311068
atr_corr,synth_cells,13603
atr_corr,timed_endpoints,10076
atr_corr,wire_length_um,938866
