name,figure,value
rgs-base,bench_latency_cycles,1024
rgs-base,bench_pixel_cycles,128
rgs-base,cell_area_um2,1.58648e+06
rgs-base,core_area_um2,4.19759e+06
rgs-base,die_area_um2,4.33092e+06
rgs-base,excepted_endpoints,43978
rgs-base,exceptions,24
rgs-base,hold_slack_ns,0.063258
rgs-base,max_delays_ns,7.4
rgs-base,period_ns,7.407
rgs-base,power_mw,103.378
rgs-base,setup_slack_ns,0.04673
rgs-base,synth_cells,86214
rgs-base,timed_endpoints,100007
rgs-base,wire_length_um,5.58757e+06
