name,figure,value
par,bench_prims_per_cycle,1.958
par,cell_area_um2,14189.4
par,core_area_um2,33962.6
par,die_area_um2,35580.2
par,excepted_endpoints,42446
par,exceptions,7
par,hold_slack_ns,0.006559
par,max_delays_ns,2.7
par,period_ns,0.943
par,power_mw,111.554
par,setup_slack_ns,0.0078
par,synth_cells,65365
par,timed_endpoints,109823
par,wire_length_um,573934
par_1150,bench_prims_per_cycle,1.958
par_1150,cell_area_um2,14164.7
par_1150,core_area_um2,33962.6
par_1150,die_area_um2,35580.2
par_1150,excepted_endpoints,42446
par_1150,exceptions,7
par_1150,hold_slack_ns,0.006648
par_1150,max_delays_ns,2.7
par_1150,period_ns,0.869
par_1150,power_mw,121.414
par_1150,setup_slack_ns,0.012068
par_1150,synth_cells,65365
par_1150,timed_endpoints,109823
par_1150,wire_length_um,573384
par_viewport_clamp,bench_prims_per_cycle,2
par_viewport_clamp,cell_area_um2,11550.6
par_viewport_clamp,core_area_um2,33962.6
par_viewport_clamp,die_area_um2,35580.2
par_viewport_clamp,excepted_endpoints,4
par_viewport_clamp,exceptions,6
par_viewport_clamp,hold_slack_ns,0.006318
par_viewport_clamp,max_delays_ns,0.2
par_viewport_clamp,period_ns,0.943
par_viewport_clamp,power_mw,106.975
par_viewport_clamp,setup_slack_ns,0.033313
par_viewport_clamp,synth_cells,53181
par_viewport_clamp,timed_endpoints,73416
par_viewport_clamp,wire_length_um,453371
