name,figure,value
rgs-base,bench_latency_cycles,1024
rgs-base,bench_pixel_cycles,128
rgs-base,cell_area_um2,1.64235e+06
rgs-base,core_area_um2,4.19759e+06
rgs-base,die_area_um2,4.33092e+06
rgs-base,excepted_endpoints,45260
rgs-base,exceptions,24
rgs-base,hold_slack_ns,0.060115
rgs-base,max_delays_ns,7.4
rgs-base,period_ns,7.407
rgs-base,power_mw,121.864
rgs-base,setup_slack_ns,0.081699
rgs-base,synth_cells,86570
rgs-base,timed_endpoints,103077
rgs-base,wire_length_um,5.70293e+06
rgs-final,bench_latency_cycles,1037
rgs-final,bench_pixel_cycles,128
rgs-final,cell_area_um2,1.75946e+06
rgs-final,core_area_um2,4.19759e+06
rgs-final,die_area_um2,4.33092e+06
rgs-final,excepted_endpoints,47938
rgs-final,exceptions,24
rgs-final,hold_slack_ns,0.056952
rgs-final,max_delays_ns,7.4
rgs-final,period_ns,7.407
rgs-final,power_mw,134.51
rgs-final,setup_slack_ns,0.107414
rgs-final,synth_cells,91072
rgs-final,timed_endpoints,109218
rgs-final,wire_length_um,6.19371e+06
