name,figure,value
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
