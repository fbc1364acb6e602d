name,figure,value
hcs_chip,bench_sustained_mhits_per_s,30
hcs_chip,cell_area_um2,1.24434e+06
hcs_chip,core_area_um2,5.14382e+06
hcs_chip,core_power_mw,20.8872
hcs_chip,die_area_um2,8.96404e+06
hcs_chip,excepted_endpoints,15502
hcs_chip,exceptions,25
hcs_chip,hold_slack_ns,0.07702
hcs_chip,max_delays_ns,8.316
hcs_chip,multicycles,1
hcs_chip,period_ns,8.316
hcs_chip,power_mw,36.2816
hcs_chip,setup_slack_ns,0.616766
hcs_chip,synth_cells,39407
hcs_chip,timed_endpoints,74362
hcs_chip,wire_length_um,4.00092e+06
hcs_chip-eco,bench_sustained_mhits_per_s,30
hcs_chip-eco,cell_area_um2,1.34142e+06
hcs_chip-eco,core_area_um2,5.42182e+06
hcs_chip-eco,die_area_um2,9.33302e+06
hcs_chip-eco,excepted_endpoints,10672
hcs_chip-eco,exceptions,23
hcs_chip-eco,hold_slack_ns,0.090401
hcs_chip-eco,max_delays_ns,8.316
hcs_chip-eco,multicycles,1
hcs_chip-eco,period_ns,8.316
hcs_chip-eco,power_mw,64.0372
hcs_chip-eco,setup_slack_ns,0.162292
hcs_chip-eco,synth_cells,51252
hcs_chip-eco,timed_endpoints,58037
hcs_chip-eco,wire_length_um,3.99196e+06
