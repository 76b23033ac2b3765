name,figure,value
vfe_tile,bench_corner_pixels_per_cycle,8
vfe_tile,bench_dense_pixels_per_cycle,8
vfe_tile,bench_match_busy_end_ns,9486.95
vfe_tile,bench_match_busy_start_ns,7647.01
vfe_tile,bench_match_references_per_cycle,1
vfe_tile,cell_area_um2,3447.94
vfe_tile,core_area_um2,4651.5
vfe_tile,die_area_um2,4837.34
vfe_tile,excepted_endpoints,0
vfe_tile,exceptions,4
vfe_tile,hold_slack_ns,0.00654
vfe_tile,period_ns,0.888
vfe_tile,power_mw,7.21855
vfe_tile,setup_slack_ns,0.051295
vfe_tile,synth_cells,16535
vfe_tile,timed_endpoints,20448
vfe_tile,wire_length_um,114331
