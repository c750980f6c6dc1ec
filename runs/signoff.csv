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
