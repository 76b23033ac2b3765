name,figure,value
vfe_tile,bench_corner_pixels_per_cycle,8
vfe_tile,bench_dense_pixels_per_cycle,8
vfe_tile,bench_match_busy_end_ns,9507.37
vfe_tile,bench_match_busy_start_ns,7667.44
vfe_tile,bench_match_references_per_cycle,1
vfe_tile,cell_area_um2,3258.64
vfe_tile,core_area_um2,4651.5
vfe_tile,die_area_um2,4837.34
vfe_tile,excepted_endpoints,0
vfe_tile,exceptions,3
vfe_tile,hold_slack_ns,0.004078
vfe_tile,period_ns,0.888
vfe_tile,power_mw,6.9432
vfe_tile,setup_slack_ns,0.062015
vfe_tile,synth_cells,16535
vfe_tile,timed_endpoints,25504
vfe_tile,wire_length_um,112554
vfe_tile_1200,bench_corner_pixels_per_cycle,8
vfe_tile_1200,bench_dense_pixels_per_cycle,8
vfe_tile_1200,bench_match_busy_end_ns,8945.07
vfe_tile_1200,bench_match_busy_start_ns,7217.02
vfe_tile_1200,bench_match_references_per_cycle,1
vfe_tile_1200,cell_area_um2,3247.7
vfe_tile_1200,core_area_um2,4651.5
vfe_tile_1200,die_area_um2,4837.34
vfe_tile_1200,excepted_endpoints,0
vfe_tile_1200,exceptions,3
vfe_tile_1200,hold_slack_ns,0.004091
vfe_tile_1200,period_ns,0.833
vfe_tile_1200,power_mw,6.84957
vfe_tile_1200,setup_slack_ns,0.01724
vfe_tile_1200,synth_cells,16636
vfe_tile_1200,timed_endpoints,25504
vfe_tile_1200,wire_length_um,110620
vfe_top,bench_corner_pixels_per_cycle,8
vfe_top,bench_dense_pixels_per_cycle,8
vfe_top,bench_match_busy_end_ns,9507.37
vfe_top,bench_match_busy_start_ns,7667.44
vfe_top,bench_match_references_per_cycle,1
vfe_top,cell_area_um2,8021.64
vfe_top,core_area_um2,120929
vfe_top,die_area_um2,123979
vfe_top,excepted_endpoints,734
vfe_top,exceptions,23
vfe_top,hold_slack_ns,0.004184
vfe_top,max_delays_ns,10.888
vfe_top,multicycles,3
vfe_top,period_ns,0.888
vfe_top,power_mw,147.952
vfe_top,setup_slack_ns,0.081845
vfe_top,synth_cells,32128
vfe_top,timed_endpoints,66112
vfe_top,wire_length_um,1.35035e+06
vfe_top_1200,bench_corner_pixels_per_cycle,8
vfe_top_1200,bench_dense_pixels_per_cycle,8
vfe_top_1200,bench_match_busy_end_ns,8945.07
vfe_top_1200,bench_match_busy_start_ns,7217.02
vfe_top_1200,bench_match_references_per_cycle,1
vfe_top_1200,cell_area_um2,8179.23
vfe_top_1200,core_area_um2,120929
vfe_top_1200,die_area_um2,123979
vfe_top_1200,excepted_endpoints,734
vfe_top_1200,exceptions,23
vfe_top_1200,hold_slack_ns,0.005645
vfe_top_1200,max_delays_ns,10.833
vfe_top_1200,multicycles,3
vfe_top_1200,period_ns,0.833
vfe_top_1200,power_mw,154.25
vfe_top_1200,setup_slack_ns,0.021729
vfe_top_1200,synth_cells,32219
vfe_top_1200,timed_endpoints,66112
vfe_top_1200,wire_length_um,1.37527e+06
