name,figure,value
rsse,bench_latency_cycles,266
rsse,bench_msym_per_s,75.002
rsse,cell_area_um2,428679
rsse,core_area_um2,2.24186e+06
rsse,die_area_um2,2.30747e+06
rsse,excepted_endpoints,1092
rsse,exceptions,12
rsse,hold_slack_ns,0.054298
rsse,latency_spread_cycles,0
rsse,max_delays_ns,13.333
rsse,period_ns,13.333
rsse,power_mw,107.326
rsse,setup_slack_ns,1.87889
rsse,synth_cells,39330
rsse,timed_endpoints,19695
rsse,wire_length_um,2.50111e+06
rsse_eco,bench_latency_cycles,266
rsse_eco,bench_msym_per_s,75.002
rsse_eco,cell_area_um2,429000
rsse_eco,core_area_um2,2.24186e+06
rsse_eco,die_area_um2,2.30747e+06
rsse_eco,eco_changed_cells,102
rsse_eco,excepted_endpoints,1092
rsse_eco,exceptions,12
rsse_eco,hold_slack_ns,0.034109
rsse_eco,latency_spread_cycles,0
rsse_eco,max_delays_ns,13.333
rsse_eco,period_ns,13.333
rsse_eco,power_mw,107.371
rsse_eco,setup_slack_ns,1.86619
rsse_eco,synth_cells,39330
rsse_eco,timed_endpoints,19695
rsse_eco,wire_length_um,2.50164e+06
rsse_eco_r2,bench_latency_cycles,266
rsse_eco_r2,bench_msym_per_s,75.002
rsse_eco_r2,cell_area_um2,429000
rsse_eco_r2,core_area_um2,2.24186e+06
rsse_eco_r2,die_area_um2,2.30747e+06
rsse_eco_r2,excepted_endpoints,1096
rsse_eco_r2,exceptions,12
rsse_eco_r2,hold_slack_ns,0.034108
rsse_eco_r2,latency_spread_cycles,0
rsse_eco_r2,max_delays_ns,13.333
rsse_eco_r2,period_ns,13.333
rsse_eco_r2,power_mw,107.395
rsse_eco_r2,setup_slack_ns,1.86487
rsse_eco_r2,synth_cells,39662
rsse_eco_r2,timed_endpoints,19699
rsse_eco_r2,wire_length_um,2.50636e+06
rsse_f85,bench_latency_cycles,266
rsse_f85,bench_msym_per_s,85.005
rsse_f85,cell_area_um2,428679
rsse_f85,core_area_um2,2.24186e+06
rsse_f85,die_area_um2,2.30747e+06
rsse_f85,excepted_endpoints,1092
rsse_f85,exceptions,12
rsse_f85,hold_slack_ns,0.054298
rsse_f85,latency_spread_cycles,0
rsse_f85,max_delays_ns,11.764
rsse_f85,period_ns,11.764
rsse_f85,power_mw,121.489
rsse_f85,setup_slack_ns,0.309885
rsse_f85,synth_cells,39330
rsse_f85,timed_endpoints,19695
rsse_f85,wire_length_um,2.50111e+06
rsse_r2,bench_latency_cycles,266
rsse_r2,bench_msym_per_s,75.002
rsse_r2,cell_area_um2,428679
rsse_r2,core_area_um2,2.24186e+06
rsse_r2,die_area_um2,2.30747e+06
rsse_r2,excepted_endpoints,1096
rsse_r2,exceptions,12
rsse_r2,hold_slack_ns,0.054298
rsse_r2,latency_spread_cycles,0
rsse_r2,max_delays_ns,13.333
rsse_r2,period_ns,13.333
rsse_r2,power_mw,107.351
rsse_r2,setup_slack_ns,1.8776
rsse_r2,synth_cells,39662
rsse_r2,timed_endpoints,19699
rsse_r2,wire_length_um,2.50578e+06
rsse_r2_f85,bench_latency_cycles,266
rsse_r2_f85,bench_msym_per_s,85.005
rsse_r2_f85,cell_area_um2,428679
rsse_r2_f85,core_area_um2,2.24186e+06
rsse_r2_f85,die_area_um2,2.30747e+06
rsse_r2_f85,excepted_endpoints,1096
rsse_r2_f85,exceptions,12
rsse_r2_f85,hold_slack_ns,0.054298
rsse_r2_f85,latency_spread_cycles,0
rsse_r2_f85,max_delays_ns,11.764
rsse_r2_f85,period_ns,11.764
rsse_r2_f85,power_mw,121.514
rsse_r2_f85,setup_slack_ns,0.308602
rsse_r2_f85,synth_cells,39662
rsse_r2_f85,timed_endpoints,19699
rsse_r2_f85,wire_length_um,2.50578e+06
