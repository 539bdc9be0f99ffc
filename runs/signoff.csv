name,figure,value
haro_rast_1200,bench_cycles,33152
haro_rast_1200,bench_early_time_permille,986
haro_rast_1200,bench_pair_rate_permille,988
haro_rast_1200,cell_area_um2,2786.72
haro_rast_1200,core_area_um2,83440
haro_rast_1200,die_area_um2,84717.6
haro_rast_1200,excepted_endpoints,108
haro_rast_1200,exceptions,14
haro_rast_1200,hold_slack_ns,0.013485
haro_rast_1200,max_delays_ns,0.833
haro_rast_1200,period_ns,0.833
haro_rast_1200,power_mw,109.592
haro_rast_1200,setup_slack_ns,0.041533
haro_rast_1200,synth_cells,6546
haro_rast_1200,timed_endpoints,14258
haro_rast_1200,wire_length_um,472081
haro_rast_c_1200,bench_cycles,33152
haro_rast_c_1200,bench_early_time_permille,986
haro_rast_c_1200,bench_pair_rate_permille,988
haro_rast_c_1200,cell_area_um2,2793.64
haro_rast_c_1200,core_area_um2,77679.8
haro_rast_c_1200,die_area_um2,78904.7
haro_rast_c_1200,excepted_endpoints,108
haro_rast_c_1200,exceptions,14
haro_rast_c_1200,hold_slack_ns,0.01532
haro_rast_c_1200,max_delays_ns,0.833
haro_rast_c_1200,period_ns,0.833
haro_rast_c_1200,power_mw,108.445
haro_rast_c_1200,setup_slack_ns,0.016758
haro_rast_c_1200,synth_cells,6473
haro_rast_c_1200,timed_endpoints,14198
haro_rast_c_1200,wire_length_um,525419
haro_rast_eco,bench_cycles,33152
haro_rast_eco,bench_early_time_permille,986
haro_rast_eco,bench_pair_rate_permille,988
haro_rast_eco,cell_area_um2,2686.96
haro_rast_eco,core_area_um2,83440
haro_rast_eco,die_area_um2,84717.6
haro_rast_eco,excepted_endpoints,108
haro_rast_eco,exceptions,14
haro_rast_eco,hold_slack_ns,0.010975
haro_rast_eco,max_delays_ns,0.833
haro_rast_eco,period_ns,0.833
haro_rast_eco,power_mw,140.451
haro_rast_eco,setup_slack_ns,0.02454
haro_rast_eco,synth_cells,6455
haro_rast_eco,timed_endpoints,14130
haro_rast_eco,wire_length_um,465514
rast_tile_1200,bench_cycles,262168
rast_tile_1200,bench_pair_rate_permille,999
rast_tile_1200,cell_area_um2,3309.89
rast_tile_1200,core_area_um2,5262.8
rast_tile_1200,die_area_um2,5601.05
rast_tile_1200,excepted_endpoints,0
rast_tile_1200,exceptions,2
rast_tile_1200,hold_slack_ns,0.003916
rast_tile_1200,period_ns,0.833
rast_tile_1200,power_mw,10.1751
rast_tile_1200,setup_slack_ns,0.00594
rast_tile_1200,synth_cells,18936
rast_tile_1200,timed_endpoints,15242
rast_tile_1200,wire_length_um,85586.8
