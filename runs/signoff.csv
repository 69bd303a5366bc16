name,figure,value
teal_arx,bench_channels,64
teal_arx,bench_flows,16
teal_arx,bench_frame_cycles,2211
teal_arx,bench_peak_start_ns,480203
teal_arx,cell_area_um2,1.24935e+06
teal_arx,core_area_um2,4.73232e+06
teal_arx,die_area_um2,8.28288e+06
teal_arx,excepted_endpoints,692
teal_arx,exceptions,18
teal_arx,hold_slack_ns,-3.68146
teal_arx,max_delays_ns,8
teal_arx,multicycles,3
teal_arx,period_ns,8.138
teal_arx,power_mw,84.8852
teal_arx,setup_slack_ns,-4.80536
teal_arx,synth_cells,55495
teal_arx,timed_endpoints,44549
teal_arx,wire_length_um,6.03639e+06
