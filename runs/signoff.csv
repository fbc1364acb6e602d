name,figure,value
hcs_chip,bench_sustained_mhits_per_s,30
hcs_chip,cell_area_um2,1.33687e+06
hcs_chip,core_area_um2,5.42182e+06
hcs_chip,die_area_um2,9.33302e+06
hcs_chip,excepted_endpoints,10672
hcs_chip,exceptions,23
hcs_chip,hold_slack_ns,0.087863
hcs_chip,max_delays_ns,8.316
hcs_chip,multicycles,1
hcs_chip,period_ns,8.316
hcs_chip,power_mw,65.0006
hcs_chip,setup_slack_ns,0.270144
hcs_chip,synth_cells,51451
hcs_chip,timed_endpoints,58037
hcs_chip,wire_length_um,3.84455e+06
