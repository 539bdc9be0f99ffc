name,figure,value
haro_rast,bench_cycles,33151
haro_rast,bench_early_time_permille,986
haro_rast,bench_pair_rate_permille,988
haro_rast,cell_area_um2,2065.5
haro_rast,core_area_um2,83440
haro_rast,die_area_um2,84717.6
haro_rast,excepted_endpoints,108
haro_rast,exceptions,14
haro_rast,hold_slack_ns,0.014317
haro_rast,max_delays_ns,1
haro_rast,period_ns,1
haro_rast,power_mw,113.889
haro_rast,setup_slack_ns,0.037779
haro_rast,synth_cells,5666
haro_rast,timed_endpoints,11026
haro_rast,wire_length_um,406904
haro_rast_eco,bench_cycles,33150
haro_rast_eco,bench_early_time_permille,986
haro_rast_eco,bench_pair_rate_permille,988
haro_rast_eco,cell_area_um2,2065.64
haro_rast_eco,core_area_um2,83440
haro_rast_eco,die_area_um2,84717.6
haro_rast_eco,excepted_endpoints,108
haro_rast_eco,exceptions,14
haro_rast_eco,hold_slack_ns,0.014317
haro_rast_eco,max_delays_ns,1
haro_rast_eco,period_ns,1
haro_rast_eco,power_mw,113.8
haro_rast_eco,setup_slack_ns,0.037779
haro_rast_eco,synth_cells,5655
haro_rast_eco,timed_endpoints,11026
haro_rast_eco,wire_length_um,406908
rast_tile,bench_cycles,33151
rast_tile,bench_early_time_permille,986
rast_tile,bench_pair_rate_permille,988
rast_tile,cell_area_um2,3293.32
rast_tile,core_area_um2,5262.8
rast_tile,die_area_um2,5601.05
rast_tile,excepted_endpoints,0
rast_tile,exceptions,2
rast_tile,hold_slack_ns,0.008391
rast_tile,period_ns,1
rast_tile,power_mw,9.5399
rast_tile,setup_slack_ns,0.027412
rast_tile,synth_cells,18321
rast_tile,timed_endpoints,15202
rast_tile,wire_length_um,82586.1
rast_tile_eco,bench_cycles,33150
rast_tile_eco,bench_early_time_permille,986
rast_tile_eco,bench_pair_rate_permille,988
rast_tile_eco,cell_area_um2,3293.32
rast_tile_eco,core_area_um2,5262.8
rast_tile_eco,die_area_um2,5601.05
rast_tile_eco,excepted_endpoints,0
rast_tile_eco,exceptions,2
rast_tile_eco,hold_slack_ns,0.008391
rast_tile_eco,period_ns,1
rast_tile_eco,power_mw,9.52955
rast_tile_eco,setup_slack_ns,0.027412
rast_tile_eco,synth_cells,18321
rast_tile_eco,timed_endpoints,15202
rast_tile_eco,wire_length_um,82586.1
