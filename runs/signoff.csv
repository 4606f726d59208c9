name,figure,value
fulnek,bench_bins_per_kcycle,3906
fulnek,bench_cycles,229463
fulnek,cell_area_um2,593761
fulnek,core_area_um2,8.51772e+06
fulnek,die_area_um2,8.51772e+06
fulnek,excepted_endpoints,14621
fulnek,exceptions,17
fulnek,hold_slack_ns,0.03983
fulnek,max_delays_ns,8.62
fulnek,period_ns,8.62
fulnek,power_mw,124.755
fulnek,setup_slack_ns,0.612874
fulnek,synth_cells,16325
fulnek,timed_endpoints,34772
fulnek,wire_length_um,2.23632e+06
fulnek_lane,bench_cycles,139646
fulnek_lane,bench_lane_bins_per_kcycle,995
fulnek_lane,cell_area_um2,508097
fulnek_lane,core_area_um2,1.54438e+06
fulnek_lane,die_area_um2,1.54438e+06
fulnek_lane,excepted_endpoints,4
fulnek_lane,exceptions,5
fulnek_lane,hold_slack_ns,0.047554
fulnek_lane,period_ns,8.62
fulnek_lane,power_mw,25.9807
fulnek_lane,setup_slack_ns,0.879353
fulnek_lane,synth_cells,21965
fulnek_lane,timed_endpoints,21429
fulnek_lane,wire_length_um,1.22017e+06
