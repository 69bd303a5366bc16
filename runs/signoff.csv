name,figure,value
teal_arx,bench_channels,64
teal_arx,bench_flows,16
teal_arx,bench_frame_cycles,2211
teal_arx,bench_peak_start_ns,355203
teal_arx,cell_area_um2,1.3599e+06
teal_arx,core_area_um2,4.73232e+06
teal_arx,die_area_um2,8.28288e+06
teal_arx,excepted_endpoints,13626
teal_arx,exceptions,20
teal_arx,hold_slack_ns,0.050242
teal_arx,max_delays_ns,24
teal_arx,multicycles,3
teal_arx,period_ns,8.138
teal_arx,power_mw,92.3849
teal_arx,setup_slack_ns,0.080845
teal_arx,synth_cells,58942
teal_arx,timed_endpoints,36393
teal_arx,wire_length_um,6.00927e+06
