name,figure,value
fulnek,bench_bins_per_kcycle,3906
fulnek,bench_cycles,229463
fulnek,cell_area_um2,554807
fulnek,core_area_um2,8.51772e+06
fulnek,die_area_um2,8.51772e+06
fulnek,excepted_endpoints,14636
fulnek,exceptions,17
fulnek,hold_slack_ns,0.036505
fulnek,max_delays_ns,8.62
fulnek,period_ns,8.62
fulnek,power_mw,124.143
fulnek,setup_slack_ns,0.603178
fulnek,synth_cells,16232
fulnek,timed_endpoints,34807
fulnek,wire_length_um,2.17585e+06
fulnek_lane,bench_cycles,139646
fulnek_lane,bench_lane_bins_per_kcycle,995
fulnek_lane,cell_area_um2,503563
fulnek_lane,core_area_um2,1.54438e+06
fulnek_lane,die_area_um2,1.54438e+06
fulnek_lane,excepted_endpoints,4
fulnek_lane,exceptions,5
fulnek_lane,hold_slack_ns,0.030388
fulnek_lane,period_ns,8.62
fulnek_lane,power_mw,25.678
fulnek_lane,setup_slack_ns,0.3586
fulnek_lane,synth_cells,21965
fulnek_lane,timed_endpoints,21429
fulnek_lane,wire_length_um,1.20483e+06
