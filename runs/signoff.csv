name,figure,value
maglic_prf,bench_peak_cycles,3350
maglic_prf,bench_peaks_per_s,39811
maglic_prf,bench_workload_from_ns,103856
maglic_prf,bench_workload_to_ns,355046
maglic_prf,cell_area_um2,644112
maglic_prf,core_area_um2,2.2204e+06
maglic_prf,die_area_um2,2.24568e+06
maglic_prf,excepted_endpoints,140
maglic_prf,exceptions,13
maglic_prf,hold_slack_ns,0.050258
maglic_prf,max_delays_ns,7.5
maglic_prf,period_ns,7.5
maglic_prf,power_mw,33.8857
maglic_prf,setup_slack_ns,0.418654
maglic_prf,synth_cells,33516
maglic_prf,timed_endpoints,22758
maglic_prf,wire_length_um,2.76024e+06
maglic_prf_150,bench_peak_cycles,3350
maglic_prf_150,bench_peaks_per_s,44778
maglic_prf_150,bench_workload_from_ns,92448
maglic_prf_150,bench_workload_to_ns,315773
maglic_prf_150,cell_area_um2,656747
maglic_prf_150,core_area_um2,2.2204e+06
maglic_prf_150,die_area_um2,2.24568e+06
maglic_prf_150,excepted_endpoints,140
maglic_prf_150,exceptions,13
maglic_prf_150,hold_slack_ns,0.053347
maglic_prf_150,max_delays_ns,6.667
maglic_prf_150,period_ns,6.667
maglic_prf_150,power_mw,35.4969
maglic_prf_150,setup_slack_ns,0.211592
maglic_prf_150,synth_cells,34458
maglic_prf_150,timed_endpoints,22758
maglic_prf_150,wire_length_um,2.67664e+06
maglic_prf_150_eco,bench_peak_cycles,3350
maglic_prf_150_eco,bench_peaks_per_s,44778
maglic_prf_150_eco,bench_workload_from_ns,92448
maglic_prf_150_eco,bench_workload_to_ns,315773
maglic_prf_150_eco,cell_area_um2,656747
maglic_prf_150_eco,core_area_um2,2.2204e+06
maglic_prf_150_eco,die_area_um2,2.24568e+06
maglic_prf_150_eco,eco_cells_added_or_moved,0
maglic_prf_150_eco,eco_nets_rerouted,361
maglic_prf_150_eco,excepted_endpoints,140
maglic_prf_150_eco,exceptions,13
maglic_prf_150_eco,hold_slack_ns,0.053348
maglic_prf_150_eco,max_delays_ns,6.667
maglic_prf_150_eco,period_ns,6.667
maglic_prf_150_eco,power_mw,35.5632
maglic_prf_150_eco,setup_slack_ns,0.184379
maglic_prf_150_eco,synth_cells,34570
maglic_prf_150_eco,timed_endpoints,22778
maglic_prf_150_eco,wire_length_um,2.69909e+06
maglic_prf_eco,bench_peak_cycles,3350
maglic_prf_eco,bench_peaks_per_s,39811
maglic_prf_eco,bench_workload_from_ns,103856
maglic_prf_eco,bench_workload_to_ns,355046
maglic_prf_eco,cell_area_um2,644112
maglic_prf_eco,core_area_um2,2.2204e+06
maglic_prf_eco,die_area_um2,2.24568e+06
maglic_prf_eco,eco_cells_added_or_moved,0
maglic_prf_eco,eco_nets_rerouted,411
maglic_prf_eco,excepted_endpoints,140
maglic_prf_eco,exceptions,13
maglic_prf_eco,hold_slack_ns,0.050258
maglic_prf_eco,max_delays_ns,7.5
maglic_prf_eco,period_ns,7.5
maglic_prf_eco,power_mw,33.9589
maglic_prf_eco,setup_slack_ns,0.418654
maglic_prf_eco,synth_cells,33649
maglic_prf_eco,timed_endpoints,22778
maglic_prf_eco,wire_length_um,2.78551e+06
maglic_prf_rect,bench_peak_cycles,3350
maglic_prf_rect,bench_peaks_per_s,39811
maglic_prf_rect,bench_workload_from_ns,103856
maglic_prf_rect,bench_workload_to_ns,355046
maglic_prf_rect,cell_area_um2,636537
maglic_prf_rect,core_area_um2,1.64685e+06
maglic_prf_rect,die_area_um2,1.66772e+06
maglic_prf_rect,excepted_endpoints,140
maglic_prf_rect,exceptions,13
maglic_prf_rect,hold_slack_ns,0.051982
maglic_prf_rect,max_delays_ns,7.5
maglic_prf_rect,period_ns,7.5
maglic_prf_rect,power_mw,31.7976
maglic_prf_rect,setup_slack_ns,0.440241
maglic_prf_rect,synth_cells,33516
maglic_prf_rect,timed_endpoints,22758
maglic_prf_rect,wire_length_um,2.28324e+06
maglic_prf_rect_eco,bench_peak_cycles,3350
maglic_prf_rect_eco,bench_peaks_per_s,39811
maglic_prf_rect_eco,bench_workload_from_ns,103856
maglic_prf_rect_eco,bench_workload_to_ns,355046
maglic_prf_rect_eco,cell_area_um2,636537
maglic_prf_rect_eco,core_area_um2,1.64685e+06
maglic_prf_rect_eco,die_area_um2,1.66772e+06
maglic_prf_rect_eco,eco_cells_added_or_moved,0
maglic_prf_rect_eco,eco_nets_rerouted,427
maglic_prf_rect_eco,excepted_endpoints,140
maglic_prf_rect_eco,exceptions,13
maglic_prf_rect_eco,hold_slack_ns,0.052233
maglic_prf_rect_eco,max_delays_ns,7.5
maglic_prf_rect_eco,period_ns,7.5
maglic_prf_rect_eco,power_mw,31.884
maglic_prf_rect_eco,setup_slack_ns,0.440992
maglic_prf_rect_eco,synth_cells,33649
maglic_prf_rect_eco,timed_endpoints,22778
maglic_prf_rect_eco,wire_length_um,2.31442e+06
