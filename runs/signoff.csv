name,figure,value
haro_rast,bench_cycles,33151
haro_rast,bench_early_time_permille,986
haro_rast,bench_pair_rate_permille,988
haro_rast,cell_area_um2,2059.22
haro_rast,core_area_um2,83440
haro_rast,die_area_um2,84717.6
haro_rast,excepted_endpoints,108
haro_rast,exceptions,14
haro_rast,hold_slack_ns,0.00947
haro_rast,max_delays_ns,1
haro_rast,period_ns,1
haro_rast,power_mw,109.542
haro_rast,setup_slack_ns,0.025879
haro_rast,synth_cells,5582
haro_rast,timed_endpoints,11026
haro_rast,wire_length_um,386929
rast_tile,bench_cycles,33151
rast_tile,bench_early_time_permille,986
rast_tile,bench_pair_rate_permille,988
rast_tile,cell_area_um2,3174.23
rast_tile,core_area_um2,5262.8
rast_tile,die_area_um2,5601.05
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.004213
rast_tile,period_ns,1
rast_tile,power_mw,9.0024
rast_tile,setup_slack_ns,0.014811
rast_tile,synth_cells,18101
rast_tile,timed_endpoints,15202
rast_tile,wire_length_um,81682.2
