name,figure,value
maglic_prf,bench_peak_cycles,3350
maglic_prf,bench_peaks_per_s,39811
maglic_prf,bench_workload_from_ns,103856
maglic_prf,bench_workload_to_ns,355046
maglic_prf,cell_area_um2,642504
maglic_prf,core_area_um2,2.2204e+06
maglic_prf,die_area_um2,2.24568e+06
maglic_prf,excepted_endpoints,140
maglic_prf,exceptions,13
maglic_prf,hold_slack_ns,0.038212
maglic_prf,max_delays_ns,7.5
maglic_prf,period_ns,7.5
maglic_prf,power_mw,33.9756
maglic_prf,setup_slack_ns,0.150276
maglic_prf,synth_cells,33516
maglic_prf,timed_endpoints,22758
maglic_prf,wire_length_um,2.71328e+06
maglic_prf_150,bench_peak_cycles,3350
maglic_prf_150,bench_peaks_per_s,44778
maglic_prf_150,bench_workload_from_ns,92448
maglic_prf_150,bench_workload_to_ns,315773
maglic_prf_150,cell_area_um2,648650
maglic_prf_150,core_area_um2,2.2204e+06
maglic_prf_150,die_area_um2,2.24568e+06
maglic_prf_150,excepted_endpoints,140
maglic_prf_150,exceptions,13
maglic_prf_150,hold_slack_ns,0.028731
maglic_prf_150,max_delays_ns,6.667
maglic_prf_150,period_ns,6.667
maglic_prf_150,power_mw,35.4349
maglic_prf_150,setup_slack_ns,0.023301
maglic_prf_150,synth_cells,34458
maglic_prf_150,timed_endpoints,22758
maglic_prf_150,wire_length_um,2.62582e+06
maglic_prf_150_eco,bench_peak_cycles,3350
maglic_prf_150_eco,bench_peaks_per_s,44778
maglic_prf_150_eco,bench_workload_from_ns,92448
maglic_prf_150_eco,bench_workload_to_ns,315773
maglic_prf_150_eco,cell_area_um2,648650
maglic_prf_150_eco,core_area_um2,2.2204e+06
maglic_prf_150_eco,die_area_um2,2.24568e+06
maglic_prf_150_eco,eco_cells_added_or_moved,0
maglic_prf_150_eco,eco_nets_rerouted,381
maglic_prf_150_eco,excepted_endpoints,140
maglic_prf_150_eco,exceptions,13
maglic_prf_150_eco,hold_slack_ns,0.035572
maglic_prf_150_eco,max_delays_ns,6.667
maglic_prf_150_eco,period_ns,6.667
maglic_prf_150_eco,power_mw,35.4942
maglic_prf_150_eco,setup_slack_ns,0.023301
maglic_prf_150_eco,synth_cells,34570
maglic_prf_150_eco,timed_endpoints,22778
maglic_prf_150_eco,wire_length_um,2.64748e+06
maglic_prf_eco,bench_peak_cycles,3350
maglic_prf_eco,bench_peaks_per_s,39811
maglic_prf_eco,bench_workload_from_ns,103856
maglic_prf_eco,bench_workload_to_ns,355046
maglic_prf_eco,cell_area_um2,642504
maglic_prf_eco,core_area_um2,2.2204e+06
maglic_prf_eco,die_area_um2,2.24568e+06
maglic_prf_eco,eco_cells_added_or_moved,0
maglic_prf_eco,eco_nets_rerouted,423
maglic_prf_eco,excepted_endpoints,140
maglic_prf_eco,exceptions,13
maglic_prf_eco,hold_slack_ns,0.038203
maglic_prf_eco,max_delays_ns,7.5
maglic_prf_eco,period_ns,7.5
maglic_prf_eco,power_mw,34.048
maglic_prf_eco,setup_slack_ns,0.136482
maglic_prf_eco,synth_cells,33649
maglic_prf_eco,timed_endpoints,22778
maglic_prf_eco,wire_length_um,2.73735e+06
