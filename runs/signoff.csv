name,figure,value
vfe_tile,bench_corner_pixels_per_cycle,8
vfe_tile,bench_dense_pixels_per_cycle,8
vfe_tile,bench_match_busy_end_ns,9507.37
vfe_tile,bench_match_busy_start_ns,7667.44
vfe_tile,bench_match_references_per_cycle,1
vfe_tile,cell_area_um2,3254.65
vfe_tile,core_area_um2,4651.5
vfe_tile,die_area_um2,4837.34
vfe_tile,excepted_endpoints,0
vfe_tile,exceptions,4
vfe_tile,hold_slack_ns,0.001552
vfe_tile,period_ns,0.888
vfe_tile,power_mw,6.84998
vfe_tile,setup_slack_ns,0.057041
vfe_tile,synth_cells,16535
vfe_tile,timed_endpoints,20448
vfe_tile,wire_length_um,115228
vfe_top,bench_corner_pixels_per_cycle,8
vfe_top,bench_dense_pixels_per_cycle,8
vfe_top,bench_match_busy_end_ns,9507.37
vfe_top,bench_match_busy_start_ns,7667.44
vfe_top,bench_match_references_per_cycle,1
vfe_top,cell_area_um2,8258.83
vfe_top,core_area_um2,120929
vfe_top,die_area_um2,123979
vfe_top,excepted_endpoints,470
vfe_top,exceptions,23
vfe_top,hold_slack_ns,0.005834
vfe_top,max_delays_ns,10.888
vfe_top,multicycles,3
vfe_top,period_ns,0.888
vfe_top,power_mw,148.891
vfe_top,setup_slack_ns,0.03836
vfe_top,synth_cells,32166
vfe_top,timed_endpoints,55695
vfe_top,wire_length_um,1.3648e+06
