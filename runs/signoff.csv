name,figure,value
par,bench_prims_per_cycle,2
par,cell_area_um2,11550.6
par,core_area_um2,33962.6
par,die_area_um2,35580.2
par,excepted_endpoints,4
par,exceptions,6
par,hold_slack_ns,0.006749
par,max_delays_ns,0.2
par,period_ns,0.943
par,power_mw,106.957
par,setup_slack_ns,0.032837
par,synth_cells,53155
par,timed_endpoints,73416
par,wire_length_um,452750
par_1150,bench_prims_per_cycle,2
par_1150,cell_area_um2,11627.7
par_1150,core_area_um2,33962.6
par_1150,die_area_um2,35580.2
par_1150,excepted_endpoints,4
par_1150,exceptions,6
par_1150,hold_slack_ns,0.006878
par_1150,max_delays_ns,0.2
par_1150,period_ns,0.869
par_1150,power_mw,116.784
par_1150,setup_slack_ns,0.017267
par_1150,synth_cells,53181
par_1150,timed_endpoints,73428
par_1150,wire_length_um,456643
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
