name,figure,value
lsg,bench_latency_cycles,36
lsg,bench_pixels_per_kcycle,1000
lsg,cell_area_um2,1.07819e+06
lsg,core_area_um2,3.32741e+06
lsg,die_area_um2,3.41088e+06
lsg,excepted_endpoints,4
lsg,exceptions,6
lsg,hold_slack_ns,0.050892
lsg,max_delays_ns,6.734
lsg,period_ns,6.734
lsg,power_mw,88.1881
lsg,setup_slack_ns,0.036209
lsg,synth_cells,114578
lsg,timed_endpoints,33414
lsg,wire_length_um,3.70438e+06
lsg_highlight,bench_latency_cycles,36
lsg_highlight,bench_pixels_per_kcycle,1000
lsg_highlight,cell_area_um2,1.14213e+06
lsg_highlight,core_area_um2,3.32741e+06
lsg_highlight,die_area_um2,3.41088e+06
lsg_highlight,excepted_endpoints,4
lsg_highlight,exceptions,6
lsg_highlight,hold_slack_ns,0.050621
lsg_highlight,max_delays_ns,6.734
lsg_highlight,period_ns,6.734
lsg_highlight,power_mw,77.8303
lsg_highlight,setup_slack_ns,0.03251
lsg_highlight,synth_cells,120410
lsg_highlight,timed_endpoints,34676
lsg_highlight,wire_length_um,3.98284e+06
