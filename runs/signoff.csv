name,figure,value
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
