name,figure,value
fulnek,bench_bins_per_kcycle,3906
fulnek,bench_cycles,229463
fulnek,cell_area_um2,581160
fulnek,core_area_um2,8.51772e+06
fulnek,die_area_um2,8.51772e+06
fulnek,excepted_endpoints,14640
fulnek,exceptions,17
fulnek,hold_slack_ns,0.038209
fulnek,max_delays_ns,8.62
fulnek,period_ns,8.62
fulnek,power_mw,126.765
fulnek,setup_slack_ns,0.481963
fulnek,synth_cells,16232
fulnek,timed_endpoints,34809
fulnek,wire_length_um,2.18891e+06
fulnek_lane,bench_cycles,139646
fulnek_lane,bench_lane_bins_per_kcycle,995
fulnek_lane,cell_area_um2,505347
fulnek_lane,core_area_um2,1.54438e+06
fulnek_lane,die_area_um2,1.54438e+06
fulnek_lane,excepted_endpoints,4
fulnek_lane,exceptions,5
fulnek_lane,hold_slack_ns,0.06427
fulnek_lane,period_ns,8.62
fulnek_lane,power_mw,26.2355
fulnek_lane,setup_slack_ns,0.85244
fulnek_lane,synth_cells,21965
fulnek_lane,timed_endpoints,21429
fulnek_lane,wire_length_um,1.21839e+06
