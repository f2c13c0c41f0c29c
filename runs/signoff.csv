name,figure,value
rsse,bench_latency_cycles,266
rsse,bench_msym_per_s,75.002
rsse,cell_area_um2,412872
rsse,core_area_um2,2.22476e+06
rsse,die_area_um2,2.2901e+06
rsse,excepted_endpoints,1076
rsse,exceptions,10
rsse,hold_slack_ns,0.090736
rsse,latency_spread_cycles,0
rsse,max_delays_ns,13.333
rsse,period_ns,13.333
rsse,power_mw,105.32
rsse,setup_slack_ns,0.503288
rsse,synth_cells,37155
rsse,timed_endpoints,19544
rsse,wire_length_um,2.38291e+06
