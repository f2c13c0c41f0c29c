name,figure,value
rsse,bench_latency_cycles,266
rsse,bench_msym_per_s,75.002
rsse,cell_area_um2,427839
rsse,core_area_um2,2.2253e+06
rsse,die_area_um2,2.29065e+06
rsse,excepted_endpoints,1076
rsse,exceptions,10
rsse,hold_slack_ns,0.018525
rsse,latency_spread_cycles,0
rsse,max_delays_ns,13.333
rsse,period_ns,13.333
rsse,power_mw,109.169
rsse,setup_slack_ns,0.753031
rsse,synth_cells,36811
rsse,timed_endpoints,19687
rsse,wire_length_um,2.40398e+06
rsse_eco,bench_latency_cycles,266
rsse_eco,bench_msym_per_s,75.002
rsse_eco,cell_area_um2,428305
rsse_eco,core_area_um2,2.2253e+06
rsse_eco,die_area_um2,2.29065e+06
rsse_eco,eco_changed_cells,185
rsse_eco,excepted_endpoints,1076
rsse_eco,exceptions,10
rsse_eco,hold_slack_ns,0.034261
rsse_eco,latency_spread_cycles,0
rsse_eco,max_delays_ns,13.333
rsse_eco,period_ns,13.333
rsse_eco,power_mw,109.22
rsse_eco,setup_slack_ns,0.318934
rsse_eco,synth_cells,36811
rsse_eco,timed_endpoints,19687
rsse_eco,wire_length_um,2.40522e+06
rsse_eco_r2,bench_latency_cycles,266
rsse_eco_r2,bench_msym_per_s,75.002
rsse_eco_r2,cell_area_um2,428305
rsse_eco_r2,core_area_um2,2.2253e+06
rsse_eco_r2,die_area_um2,2.29065e+06
rsse_eco_r2,excepted_endpoints,1080
rsse_eco_r2,exceptions,10
rsse_eco_r2,hold_slack_ns,0.034379
rsse_eco_r2,latency_spread_cycles,0
rsse_eco_r2,max_delays_ns,13.333
rsse_eco_r2,period_ns,13.333
rsse_eco_r2,power_mw,109.252
rsse_eco_r2,setup_slack_ns,0.312147
rsse_eco_r2,synth_cells,37127
rsse_eco_r2,timed_endpoints,19691
rsse_eco_r2,wire_length_um,2.40886e+06
rsse_r2,bench_latency_cycles,266
rsse_r2,bench_msym_per_s,75.002
rsse_r2,cell_area_um2,427839
rsse_r2,core_area_um2,2.2253e+06
rsse_r2,die_area_um2,2.29065e+06
rsse_r2,excepted_endpoints,1080
rsse_r2,exceptions,10
rsse_r2,hold_slack_ns,0.019097
rsse_r2,latency_spread_cycles,0
rsse_r2,max_delays_ns,13.333
rsse_r2,period_ns,13.333
rsse_r2,power_mw,109.199
rsse_r2,setup_slack_ns,0.748935
rsse_r2,synth_cells,37127
rsse_r2,timed_endpoints,19691
rsse_r2,wire_length_um,2.40758e+06
rsse_f85,bench_latency_cycles,266
rsse_f85,bench_msym_per_s,85.005
rsse_f85,cell_area_um2,427839
rsse_f85,core_area_um2,2.2253e+06
rsse_f85,die_area_um2,2.29065e+06
rsse_f85,excepted_endpoints,1076
rsse_f85,exceptions,10
rsse_f85,hold_slack_ns,0.018525
rsse_f85,latency_spread_cycles,0
rsse_f85,max_delays_ns,11.764
rsse_f85,period_ns,11.764
rsse_f85,power_mw,123.558
rsse_f85,setup_slack_ns,-0.815967
rsse_f85,synth_cells,36811
rsse_f85,timed_endpoints,19687
rsse_f85,wire_length_um,2.40398e+06
rsse_r2_f85,bench_latency_cycles,266
rsse_r2_f85,bench_msym_per_s,85.005
rsse_r2_f85,cell_area_um2,427839
rsse_r2_f85,core_area_um2,2.2253e+06
rsse_r2_f85,die_area_um2,2.29065e+06
rsse_r2_f85,excepted_endpoints,1080
rsse_r2_f85,exceptions,10
rsse_r2_f85,hold_slack_ns,0.019097
rsse_r2_f85,latency_spread_cycles,0
rsse_r2_f85,max_delays_ns,11.764
rsse_r2_f85,period_ns,11.764
rsse_r2_f85,power_mw,123.582
rsse_r2_f85,setup_slack_ns,-0.820063
rsse_r2_f85,synth_cells,37127
rsse_r2_f85,timed_endpoints,19691
rsse_r2_f85,wire_length_um,2.40758e+06
