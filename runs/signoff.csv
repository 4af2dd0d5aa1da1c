name,figure,value
atr_chip,bench_pass_cycles,418764
atr_chip,cell_area_um2,762496
atr_chip,core_area_um2,5.56356e+06
atr_chip,die_area_um2,9.51402e+06
atr_chip,excepted_endpoints,114
atr_chip,exceptions,16
atr_chip,hold_slack_ns,0.102912
atr_chip,max_delays_ns,10.333
atr_chip,multicycles,33
atr_chip,period_ns,8.333
atr_chip,power_mw,54.6049
atr_chip,setup_slack_ns,0.335553
atr_chip,synth_cells,22960
atr_chip,timed_endpoints,45141
atr_chip,wire_length_um,3.29998e+06
atr_chip_eco,bench_pass_cycles,418764
atr_chip_eco,cell_area_um2,763394
atr_chip_eco,core_area_um2,5.56356e+06
atr_chip_eco,die_area_um2,9.51402e+06
atr_chip_eco,excepted_endpoints,114
atr_chip_eco,exceptions,16
atr_chip_eco,hold_slack_ns,0.102912
atr_chip_eco,max_delays_ns,10.333
atr_chip_eco,multicycles,33
atr_chip_eco,period_ns,8.333
atr_chip_eco,power_mw,54.6597
atr_chip_eco,setup_slack_ns,0.238433
atr_chip_eco,synth_cells,22323
atr_chip_eco,timed_endpoints,45189
atr_chip_eco,wire_length_um,3.30474e+06
atr_corr,bench_pass_cycles,418764
atr_corr,cell_area_um2,283634
atr_corr,core_area_um2,454224
atr_corr,die_area_um2,468725
atr_corr,excepted_endpoints,0
atr_corr,exceptions,4
atr_corr,hold_slack_ns,0.141444
atr_corr,period_ns,8.333
atr_corr,power_mw,21.3654
atr_corr,setup_slack_ns,0.230662
atr_corr,synth_cells,14651
atr_corr,timed_endpoints,10420
atr_corr,wire_length_um,1.05043e+06
