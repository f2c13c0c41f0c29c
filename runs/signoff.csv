name,figure,value
rsse,bench_latency_cycles,266
rsse,bench_msym_per_s,75.002
rsse,cell_area_um2,425454
rsse,core_area_um2,2.23641e+06
rsse,die_area_um2,2.30193e+06
rsse,excepted_endpoints,1092
rsse,exceptions,12
rsse,hold_slack_ns,0.047952
rsse,latency_spread_cycles,0
rsse,max_delays_ns,13.333
rsse,period_ns,13.333
rsse,power_mw,106.557
rsse,setup_slack_ns,1.80359
rsse,synth_cells,39614
rsse,timed_endpoints,19667
rsse,wire_length_um,2.46869e+06
rsse_eco,bench_latency_cycles,266
rsse_eco,bench_msym_per_s,75.002
rsse_eco,cell_area_um2,425783
rsse_eco,core_area_um2,2.23641e+06
rsse_eco,die_area_um2,2.30193e+06
rsse_eco,eco_changed_cells,117
rsse_eco,excepted_endpoints,1092
rsse_eco,exceptions,12
rsse_eco,hold_slack_ns,0.027992
rsse_eco,latency_spread_cycles,0
rsse_eco,max_delays_ns,13.333
rsse_eco,period_ns,13.333
rsse_eco,power_mw,106.597
rsse_eco,setup_slack_ns,0.675801
rsse_eco,synth_cells,39614
rsse_eco,timed_endpoints,19667
rsse_eco,wire_length_um,2.46886e+06
rsse_eco_r2,bench_latency_cycles,266
rsse_eco_r2,bench_msym_per_s,75.002
rsse_eco_r2,cell_area_um2,425783
rsse_eco_r2,core_area_um2,2.23641e+06
rsse_eco_r2,die_area_um2,2.30193e+06
rsse_eco_r2,excepted_endpoints,1096
rsse_eco_r2,exceptions,12
rsse_eco_r2,hold_slack_ns,0.028086
rsse_eco_r2,latency_spread_cycles,0
rsse_eco_r2,max_delays_ns,13.333
rsse_eco_r2,period_ns,13.333
rsse_eco_r2,power_mw,106.622
rsse_eco_r2,setup_slack_ns,0.675447
rsse_eco_r2,synth_cells,40619
rsse_eco_r2,timed_endpoints,19671
rsse_eco_r2,wire_length_um,2.47256e+06
rsse_f85,bench_latency_cycles,266
rsse_f85,bench_msym_per_s,85.005
rsse_f85,cell_area_um2,425454
rsse_f85,core_area_um2,2.23641e+06
rsse_f85,die_area_um2,2.30193e+06
rsse_f85,excepted_endpoints,1092
rsse_f85,exceptions,12
rsse_f85,hold_slack_ns,0.047952
rsse_f85,latency_spread_cycles,0
rsse_f85,max_delays_ns,11.764
rsse_f85,period_ns,11.764
rsse_f85,power_mw,120.602
rsse_f85,setup_slack_ns,0.234593
rsse_f85,synth_cells,39614
rsse_f85,timed_endpoints,19667
rsse_f85,wire_length_um,2.46869e+06
rsse_r2,bench_latency_cycles,266
rsse_r2,bench_msym_per_s,75.002
rsse_r2,cell_area_um2,425454
rsse_r2,core_area_um2,2.23641e+06
rsse_r2,die_area_um2,2.30193e+06
rsse_r2,excepted_endpoints,1096
rsse_r2,exceptions,12
rsse_r2,hold_slack_ns,0.047924
rsse_r2,latency_spread_cycles,0
rsse_r2,max_delays_ns,13.333
rsse_r2,period_ns,13.333
rsse_r2,power_mw,106.584
rsse_r2,setup_slack_ns,1.80307
rsse_r2,synth_cells,40619
rsse_r2,timed_endpoints,19671
rsse_r2,wire_length_um,2.47236e+06
rsse_r2_f85,bench_latency_cycles,266
rsse_r2_f85,bench_msym_per_s,85.005
rsse_r2_f85,cell_area_um2,425454
rsse_r2_f85,core_area_um2,2.23641e+06
rsse_r2_f85,die_area_um2,2.30193e+06
rsse_r2_f85,excepted_endpoints,1096
rsse_r2_f85,exceptions,12
rsse_r2_f85,hold_slack_ns,0.047924
rsse_r2_f85,latency_spread_cycles,0
rsse_r2_f85,max_delays_ns,11.764
rsse_r2_f85,period_ns,11.764
rsse_r2_f85,power_mw,120.623
rsse_r2_f85,setup_slack_ns,0.234074
rsse_r2_f85,synth_cells,40619
rsse_r2_f85,timed_endpoints,19671
rsse_r2_f85,wire_length_um,2.47236e+06
