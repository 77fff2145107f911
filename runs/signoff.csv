name,figure,value
rgs-base,bench_latency_cycles,1024
rgs-base,bench_pixel_cycles,128
rgs-base,cell_area_um2,1.60284e+06
rgs-base,core_area_um2,3.90264e+06
rgs-base,die_area_um2,4.0344e+06
rgs-base,excepted_endpoints,43958
rgs-base,exceptions,24
rgs-base,hold_slack_ns,0.024762
rgs-base,max_delays_ns,7.4
rgs-base,period_ns,7.407
rgs-base,power_mw,129.519
rgs-base,setup_slack_ns,-0.703439
rgs-base,synth_cells,86214
rgs-base,timed_endpoints,99997
rgs-base,wire_length_um,5.5516e+06
