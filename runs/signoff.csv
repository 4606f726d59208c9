name,figure,value
fulnek_lane,bench_cycles,139646
fulnek_lane,bench_lane_bins_per_kcycle,995
fulnek_lane,cell_area_um2,506345
fulnek_lane,core_area_um2,1.54438e+06
fulnek_lane,die_area_um2,1.54438e+06
fulnek_lane,excepted_endpoints,4
fulnek_lane,exceptions,5
fulnek_lane,hold_slack_ns,0.056141
fulnek_lane,period_ns,8.62
fulnek_lane,power_mw,26.5236
fulnek_lane,setup_slack_ns,0.057207
fulnek_lane,synth_cells,21965
fulnek_lane,timed_endpoints,21429
fulnek_lane,wire_length_um,1.24893e+06
