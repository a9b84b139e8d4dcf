name,figure,value
maglic_prf,bench_peak_cycles,3350
maglic_prf,bench_peaks_per_s,39811
maglic_prf,bench_workload_from_ns,103856
maglic_prf,bench_workload_to_ns,355046
maglic_prf,cell_area_um2,642945
maglic_prf,core_area_um2,2.2204e+06
maglic_prf,die_area_um2,2.24568e+06
maglic_prf,excepted_endpoints,140
maglic_prf,exceptions,13
maglic_prf,hold_slack_ns,0.050266
maglic_prf,max_delays_ns,7.5
maglic_prf,period_ns,7.5
maglic_prf,power_mw,34.069
maglic_prf,setup_slack_ns,0.297005
maglic_prf,synth_cells,33513
maglic_prf,timed_endpoints,22749
maglic_prf,wire_length_um,2.74345e+06
maglic_prf_150,bench_peak_cycles,3350
maglic_prf_150,bench_peaks_per_s,44778
maglic_prf_150,bench_workload_from_ns,92448
maglic_prf_150,bench_workload_to_ns,315773
maglic_prf_150,cell_area_um2,653966
maglic_prf_150,core_area_um2,2.2204e+06
maglic_prf_150,die_area_um2,2.24568e+06
maglic_prf_150,excepted_endpoints,140
maglic_prf_150,exceptions,13
maglic_prf_150,hold_slack_ns,0.051615
maglic_prf_150,max_delays_ns,6.667
maglic_prf_150,period_ns,6.667
maglic_prf_150,power_mw,35.341
maglic_prf_150,setup_slack_ns,0.230575
maglic_prf_150,synth_cells,34475
maglic_prf_150,timed_endpoints,22749
maglic_prf_150,wire_length_um,2.66541e+06
maglic_prf_150_eco,bench_peak_cycles,3350
maglic_prf_150_eco,bench_peaks_per_s,44778
maglic_prf_150_eco,bench_workload_from_ns,92448
maglic_prf_150_eco,bench_workload_to_ns,315773
maglic_prf_150_eco,cell_area_um2,653966
maglic_prf_150_eco,core_area_um2,2.2204e+06
maglic_prf_150_eco,die_area_um2,2.24568e+06
maglic_prf_150_eco,eco_cells_added_or_moved,0
maglic_prf_150_eco,eco_nets_rerouted,349
maglic_prf_150_eco,excepted_endpoints,140
maglic_prf_150_eco,exceptions,13
maglic_prf_150_eco,hold_slack_ns,0.051576
maglic_prf_150_eco,max_delays_ns,6.667
maglic_prf_150_eco,period_ns,6.667
maglic_prf_150_eco,power_mw,35.4016
maglic_prf_150_eco,setup_slack_ns,0.228887
maglic_prf_150_eco,synth_cells,34589
maglic_prf_150_eco,timed_endpoints,22769
maglic_prf_150_eco,wire_length_um,2.68582e+06
maglic_prf_eco,bench_peak_cycles,3350
maglic_prf_eco,bench_peaks_per_s,39811
maglic_prf_eco,bench_workload_from_ns,103856
maglic_prf_eco,bench_workload_to_ns,355046
maglic_prf_eco,cell_area_um2,642945
maglic_prf_eco,core_area_um2,2.2204e+06
maglic_prf_eco,die_area_um2,2.24568e+06
maglic_prf_eco,eco_cells_added_or_moved,0
maglic_prf_eco,eco_nets_rerouted,453
maglic_prf_eco,excepted_endpoints,140
maglic_prf_eco,exceptions,13
maglic_prf_eco,hold_slack_ns,0.051942
maglic_prf_eco,max_delays_ns,7.5
maglic_prf_eco,period_ns,7.5
maglic_prf_eco,power_mw,34.147
maglic_prf_eco,setup_slack_ns,0.297365
maglic_prf_eco,synth_cells,33639
maglic_prf_eco,timed_endpoints,22769
maglic_prf_eco,wire_length_um,2.7683e+06
maglic_prf_rect,bench_peak_cycles,3350
maglic_prf_rect,bench_peaks_per_s,39811
maglic_prf_rect,bench_workload_from_ns,103856
maglic_prf_rect,bench_workload_to_ns,355046
maglic_prf_rect,cell_area_um2,641369
maglic_prf_rect,core_area_um2,1.64685e+06
maglic_prf_rect,die_area_um2,1.66772e+06
maglic_prf_rect,excepted_endpoints,140
maglic_prf_rect,exceptions,13
maglic_prf_rect,hold_slack_ns,0.052723
maglic_prf_rect,max_delays_ns,7.5
maglic_prf_rect,period_ns,7.5
maglic_prf_rect,power_mw,31.9323
maglic_prf_rect,setup_slack_ns,0.640719
maglic_prf_rect,synth_cells,33513
maglic_prf_rect,timed_endpoints,22749
maglic_prf_rect,wire_length_um,2.27031e+06
maglic_prf_rect_eco,bench_peak_cycles,3350
maglic_prf_rect_eco,bench_peaks_per_s,39811
maglic_prf_rect_eco,bench_workload_from_ns,103856
maglic_prf_rect_eco,bench_workload_to_ns,355046
maglic_prf_rect_eco,cell_area_um2,641369
maglic_prf_rect_eco,core_area_um2,1.64685e+06
maglic_prf_rect_eco,die_area_um2,1.66772e+06
maglic_prf_rect_eco,eco_cells_added_or_moved,0
maglic_prf_rect_eco,eco_nets_rerouted,441
maglic_prf_rect_eco,excepted_endpoints,140
maglic_prf_rect_eco,exceptions,13
maglic_prf_rect_eco,hold_slack_ns,0.019977
maglic_prf_rect_eco,max_delays_ns,7.5
maglic_prf_rect_eco,period_ns,7.5
maglic_prf_rect_eco,power_mw,32.005
maglic_prf_rect_eco,setup_slack_ns,0.640719
maglic_prf_rect_eco,synth_cells,33639
maglic_prf_rect_eco,timed_endpoints,22769
maglic_prf_rect_eco,wire_length_um,2.30427e+06
