name,figure,value
atr_chip,bench_pass_cycles,418764
atr_chip,cell_area_um2,763864
atr_chip,core_area_um2,5.56356e+06
atr_chip,die_area_um2,9.51402e+06
atr_chip,excepted_endpoints,114
atr_chip,exceptions,16
atr_chip,hold_slack_ns,0.074992
atr_chip,max_delays_ns,10.333
atr_chip,multicycles,33
atr_chip,period_ns,8.333
atr_chip,power_mw,54.9801
atr_chip,setup_slack_ns,0.25422
atr_chip,synth_cells,22476
atr_chip,timed_endpoints,45275
atr_chip,wire_length_um,3.31403e+06
atr_chip_metal,bench_pass_cycles,418764
atr_chip_metal,cell_area_um2,768228
atr_chip_metal,core_area_um2,5.56356e+06
atr_chip_metal,die_area_um2,9.51402e+06
atr_chip_metal,excepted_endpoints,114
atr_chip_metal,exceptions,16
atr_chip_metal,hold_slack_ns,0.101086
atr_chip_metal,max_delays_ns,10.333
atr_chip_metal,multicycles,33
atr_chip_metal,period_ns,8.333
atr_chip_metal,power_mw,55.1171
atr_chip_metal,setup_slack_ns,0.335404
atr_chip_metal,synth_cells,22533
atr_chip_metal,timed_endpoints,45271
atr_chip_metal,wire_length_um,3.27944e+06
atr_corr,bench_pass_cycles,418764
atr_corr,cell_area_um2,284431
atr_corr,core_area_um2,454224
atr_corr,die_area_um2,468725
atr_corr,excepted_endpoints,0
atr_corr,exceptions,4
atr_corr,hold_slack_ns,0.135123
atr_corr,period_ns,8.333
atr_corr,power_mw,21.3133
atr_corr,setup_slack_ns,0.200301
atr_corr,synth_cells,14578
atr_corr,timed_endpoints,10436
atr_corr,wire_length_um,985884
