name,figure,value
hmt_tile,bench_cycles,5407
hmt_tile,bench_pixels_per_cycle,128
hmt_tile,bench_pixels_per_cycle_bunched,128
hmt_tile,bench_pixels_per_cycle_spread,128
hmt_tile,bench_workload_end_ns,3045
hmt_tile,bench_workload_start_ns,2277
hmt_tile,cell_area_um2,7329.85
hmt_tile,core_area_um2,11347.9
hmt_tile,die_area_um2,11579.7
hmt_tile,excepted_endpoints,0
hmt_tile,exceptions,5
hmt_tile,hold_slack_ns,0.010728
hmt_tile,period_ns,0.667
hmt_tile,power_mw,20.7367
hmt_tile,setup_slack_ns,0.029332
hmt_tile,synth_cells,33977
hmt_tile,timed_endpoints,44916
hmt_tile,wire_length_um,290390
hmt_tile_eco1,bench_cycles,5407
hmt_tile_eco1,bench_pixels_per_cycle,128
hmt_tile_eco1,bench_pixels_per_cycle_bunched,128
hmt_tile_eco1,bench_pixels_per_cycle_spread,128
hmt_tile_eco1,bench_workload_end_ns,3045
hmt_tile_eco1,bench_workload_start_ns,2277
hmt_tile_eco1,cell_area_um2,7343.67
hmt_tile_eco1,core_area_um2,11347.9
hmt_tile_eco1,die_area_um2,11579.7
hmt_tile_eco1,excepted_endpoints,0
hmt_tile_eco1,exceptions,5
hmt_tile_eco1,hold_slack_ns,0.006071
hmt_tile_eco1,period_ns,0.667
hmt_tile_eco1,power_mw,20.7825
hmt_tile_eco1,setup_slack_ns,0.027753
hmt_tile_eco1,synth_cells,33861
hmt_tile_eco1,timed_endpoints,44980
hmt_tile_eco1,wire_length_um,292794
hmt_tile_eco2,bench_cycles,5682
hmt_tile_eco2,bench_pixels_per_cycle,128
hmt_tile_eco2,bench_pixels_per_cycle_bunched,128
hmt_tile_eco2,bench_pixels_per_cycle_spread,128
hmt_tile_eco2,bench_workload_end_ns,2992
hmt_tile_eco2,bench_workload_start_ns,2272
hmt_tile_eco2,cell_area_um2,7383.94
hmt_tile_eco2,core_area_um2,11347.9
hmt_tile_eco2,die_area_um2,11579.7
hmt_tile_eco2,excepted_endpoints,0
hmt_tile_eco2,exceptions,5
hmt_tile_eco2,hold_slack_ns,0.009622
hmt_tile_eco2,period_ns,0.625
hmt_tile_eco2,power_mw,22.2396
hmt_tile_eco2,setup_slack_ns,0.035311
hmt_tile_eco2,synth_cells,33846
hmt_tile_eco2,timed_endpoints,44984
hmt_tile_eco2,wire_length_um,285527
hmt_tile_g1600,bench_cycles,5682
hmt_tile_g1600,bench_pixels_per_cycle,128
hmt_tile_g1600,bench_pixels_per_cycle_bunched,128
hmt_tile_g1600,bench_pixels_per_cycle_spread,128
hmt_tile_g1600,bench_workload_end_ns,2992
hmt_tile_g1600,bench_workload_start_ns,2272
hmt_tile_g1600,cell_area_um2,7342.49
hmt_tile_g1600,core_area_um2,11347.9
hmt_tile_g1600,die_area_um2,11579.7
hmt_tile_g1600,excepted_endpoints,0
hmt_tile_g1600,exceptions,5
hmt_tile_g1600,hold_slack_ns,0.010011
hmt_tile_g1600,period_ns,0.625
hmt_tile_g1600,power_mw,22.1739
hmt_tile_g1600,setup_slack_ns,0.044682
hmt_tile_g1600,synth_cells,34025
hmt_tile_g1600,timed_endpoints,44980
hmt_tile_g1600,wire_length_um,284727
hmt_tile_lowpower,bench_cycles,5682
hmt_tile_lowpower,bench_pixels_per_cycle,128
hmt_tile_lowpower,bench_pixels_per_cycle_bunched,128
hmt_tile_lowpower,bench_pixels_per_cycle_spread,128
hmt_tile_lowpower,bench_workload_end_ns,2992
hmt_tile_lowpower,bench_workload_start_ns,2272
hmt_tile_lowpower,cell_area_um2,7551.7
hmt_tile_lowpower,core_area_um2,11347.9
hmt_tile_lowpower,die_area_um2,11579.7
hmt_tile_lowpower,excepted_endpoints,0
hmt_tile_lowpower,exceptions,5
hmt_tile_lowpower,hold_slack_ns,0.008394
hmt_tile_lowpower,period_ns,0.625
hmt_tile_lowpower,power_mw,17.5639
hmt_tile_lowpower,setup_slack_ns,0.034911
hmt_tile_lowpower,synth_cells,34865
hmt_tile_lowpower,timed_endpoints,45054
hmt_tile_lowpower,wire_length_um,300297
hmt_tile_spare,bench_cycles,5682
hmt_tile_spare,bench_pixels_per_cycle,128
hmt_tile_spare,bench_pixels_per_cycle_bunched,128
hmt_tile_spare,bench_pixels_per_cycle_spread,128
hmt_tile_spare,bench_workload_end_ns,2992
hmt_tile_spare,bench_workload_start_ns,2272
hmt_tile_spare,cell_area_um2,7383.94
hmt_tile_spare,core_area_um2,11347.9
hmt_tile_spare,die_area_um2,11579.7
hmt_tile_spare,excepted_endpoints,0
hmt_tile_spare,exceptions,5
hmt_tile_spare,hold_slack_ns,0.009622
hmt_tile_spare,period_ns,0.625
hmt_tile_spare,power_mw,22.2367
hmt_tile_spare,setup_slack_ns,0.035311
hmt_tile_spare,synth_cells,34025
hmt_tile_spare,timed_endpoints,44980
hmt_tile_spare,wire_length_um,285378
hmt_top,bench_cycles,5407
hmt_top,bench_pixels_per_cycle,128
hmt_top,bench_pixels_per_cycle_bunched,128
hmt_top,bench_pixels_per_cycle_spread,128
hmt_top,bench_workload_end_ns,3045
hmt_top,bench_workload_start_ns,2277
hmt_top,cell_area_um2,9585.39
hmt_top,core_area_um2,135167
hmt_top,die_area_um2,135991
hmt_top,excepted_endpoints,356
hmt_top,exceptions,17
hmt_top,hold_slack_ns,0.010808
hmt_top,max_delays_ns,0.667
hmt_top,period_ns,0.667
hmt_top,power_mw,179.501
hmt_top,setup_slack_ns,0.012996
hmt_top,synth_cells,33068
hmt_top,timed_endpoints,76628
hmt_top,wire_length_um,398418
hmt_top_eco1,bench_cycles,5407
hmt_top_eco1,bench_pixels_per_cycle,128
hmt_top_eco1,bench_pixels_per_cycle_bunched,128
hmt_top_eco1,bench_pixels_per_cycle_spread,128
hmt_top_eco1,bench_workload_end_ns,3045
hmt_top_eco1,bench_workload_start_ns,2277
hmt_top_eco1,cell_area_um2,9586.29
hmt_top_eco1,core_area_um2,135167
hmt_top_eco1,die_area_um2,135991
hmt_top_eco1,excepted_endpoints,356
hmt_top_eco1,exceptions,17
hmt_top_eco1,hold_slack_ns,0.010808
hmt_top_eco1,max_delays_ns,0.667
hmt_top_eco1,period_ns,0.667
hmt_top_eco1,power_mw,179.893
hmt_top_eco1,setup_slack_ns,0.012507
hmt_top_eco1,synth_cells,33068
hmt_top_eco1,timed_endpoints,76628
hmt_top_eco1,wire_length_um,398422
hmt_top_eco2,bench_cycles,5682
hmt_top_eco2,bench_pixels_per_cycle,128
hmt_top_eco2,bench_pixels_per_cycle_bunched,128
hmt_top_eco2,bench_pixels_per_cycle_spread,128
hmt_top_eco2,bench_workload_end_ns,2992
hmt_top_eco2,bench_workload_start_ns,2272
hmt_top_eco2,cell_area_um2,9723.29
hmt_top_eco2,core_area_um2,135167
hmt_top_eco2,die_area_um2,135991
hmt_top_eco2,excepted_endpoints,356
hmt_top_eco2,exceptions,17
hmt_top_eco2,hold_slack_ns,0.009615
hmt_top_eco2,max_delays_ns,0.625
hmt_top_eco2,period_ns,0.625
hmt_top_eco2,power_mw,192.484
hmt_top_eco2,setup_slack_ns,0.010184
hmt_top_eco2,synth_cells,32879
hmt_top_eco2,timed_endpoints,76628
hmt_top_eco2,wire_length_um,397825
hmt_top_g1600,bench_cycles,5682
hmt_top_g1600,bench_pixels_per_cycle,128
hmt_top_g1600,bench_pixels_per_cycle_bunched,128
hmt_top_g1600,bench_pixels_per_cycle_spread,128
hmt_top_g1600,bench_workload_end_ns,2992
hmt_top_g1600,bench_workload_start_ns,2272
hmt_top_g1600,cell_area_um2,9596.21
hmt_top_g1600,core_area_um2,135167
hmt_top_g1600,die_area_um2,135991
hmt_top_g1600,excepted_endpoints,356
hmt_top_g1600,exceptions,17
hmt_top_g1600,hold_slack_ns,0.009767
hmt_top_g1600,max_delays_ns,0.625
hmt_top_g1600,period_ns,0.625
hmt_top_g1600,power_mw,192.022
hmt_top_g1600,setup_slack_ns,0.013923
hmt_top_g1600,synth_cells,33106
hmt_top_g1600,timed_endpoints,76628
hmt_top_g1600,wire_length_um,400821
hmt_top_lowpower,bench_cycles,5682
hmt_top_lowpower,bench_pixels_per_cycle,128
hmt_top_lowpower,bench_pixels_per_cycle_bunched,128
hmt_top_lowpower,bench_pixels_per_cycle_spread,128
hmt_top_lowpower,bench_workload_end_ns,2992
hmt_top_lowpower,bench_workload_start_ns,2272
hmt_top_lowpower,cell_area_um2,9754.27
hmt_top_lowpower,core_area_um2,135167
hmt_top_lowpower,die_area_um2,135991
hmt_top_lowpower,excepted_endpoints,356
hmt_top_lowpower,exceptions,17
hmt_top_lowpower,hold_slack_ns,0.009765
hmt_top_lowpower,max_delays_ns,0.625
hmt_top_lowpower,period_ns,0.625
hmt_top_lowpower,power_mw,155.374
hmt_top_lowpower,setup_slack_ns,0.010798
hmt_top_lowpower,synth_cells,33267
hmt_top_lowpower,timed_endpoints,76628
hmt_top_lowpower,wire_length_um,406818
hmt_top_spare,bench_cycles,5682
hmt_top_spare,bench_pixels_per_cycle,128
hmt_top_spare,bench_pixels_per_cycle_bunched,128
hmt_top_spare,bench_pixels_per_cycle_spread,128
hmt_top_spare,bench_workload_end_ns,2992
hmt_top_spare,bench_workload_start_ns,2272
hmt_top_spare,cell_area_um2,9723.29
hmt_top_spare,core_area_um2,135167
hmt_top_spare,die_area_um2,135991
hmt_top_spare,excepted_endpoints,356
hmt_top_spare,exceptions,17
hmt_top_spare,hold_slack_ns,0.009615
hmt_top_spare,max_delays_ns,0.625
hmt_top_spare,period_ns,0.625
hmt_top_spare,power_mw,192.461
hmt_top_spare,setup_slack_ns,0.010184
hmt_top_spare,synth_cells,32879
hmt_top_spare,timed_endpoints,76628
hmt_top_spare,wire_length_um,397825
