name,figure,value
maglic_prf,bench_peak_cycles,3350
maglic_prf,bench_peaks_per_s,39811
maglic_prf,bench_workload_from_ns,103856
maglic_prf,bench_workload_to_ns,355046
maglic_prf,cell_area_um2,652981
maglic_prf,core_area_um2,2.2204e+06
maglic_prf,die_area_um2,2.24568e+06
maglic_prf,excepted_endpoints,140
maglic_prf,exceptions,13
maglic_prf,hold_slack_ns,0.071013
maglic_prf,max_delays_ns,7.5
maglic_prf,period_ns,7.5
maglic_prf,power_mw,39.4058
maglic_prf,setup_slack_ns,0.438988
maglic_prf,synth_cells,34392
maglic_prf,timed_endpoints,22684
maglic_prf,wire_length_um,2.65394e+06
maglic_prf_150,bench_peak_cycles,3350
maglic_prf_150,bench_peaks_per_s,44778
maglic_prf_150,bench_workload_from_ns,92448
maglic_prf_150,bench_workload_to_ns,315773
maglic_prf_150,cell_area_um2,649076
maglic_prf_150,core_area_um2,2.2204e+06
maglic_prf_150,die_area_um2,2.24568e+06
maglic_prf_150,excepted_endpoints,140
maglic_prf_150,exceptions,13
maglic_prf_150,hold_slack_ns,0.043232
maglic_prf_150,max_delays_ns,6.667
maglic_prf_150,period_ns,6.667
maglic_prf_150,power_mw,42.492
maglic_prf_150,setup_slack_ns,0.227523
maglic_prf_150,synth_cells,35277
maglic_prf_150,timed_endpoints,22684
maglic_prf_150,wire_length_um,2.6235e+06
maglic_prf_150_eco,bench_peak_cycles,3350
maglic_prf_150_eco,bench_peaks_per_s,44778
maglic_prf_150_eco,bench_workload_from_ns,92448
maglic_prf_150_eco,bench_workload_to_ns,315773
maglic_prf_150_eco,cell_area_um2,649076
maglic_prf_150_eco,core_area_um2,2.2204e+06
maglic_prf_150_eco,die_area_um2,2.24568e+06
maglic_prf_150_eco,eco_cells_added_or_moved,0
maglic_prf_150_eco,eco_nets_rerouted,606
maglic_prf_150_eco,excepted_endpoints,140
maglic_prf_150_eco,exceptions,13
maglic_prf_150_eco,hold_slack_ns,0.042245
maglic_prf_150_eco,max_delays_ns,6.667
maglic_prf_150_eco,period_ns,6.667
maglic_prf_150_eco,power_mw,42.5558
maglic_prf_150_eco,setup_slack_ns,0.226893
maglic_prf_150_eco,synth_cells,35377
maglic_prf_150_eco,timed_endpoints,22704
maglic_prf_150_eco,wire_length_um,2.65171e+06
maglic_prf_eco,bench_peak_cycles,3350
maglic_prf_eco,bench_peaks_per_s,39811
maglic_prf_eco,bench_workload_from_ns,103856
maglic_prf_eco,bench_workload_to_ns,355046
maglic_prf_eco,cell_area_um2,652981
maglic_prf_eco,core_area_um2,2.2204e+06
maglic_prf_eco,die_area_um2,2.24568e+06
maglic_prf_eco,eco_cells_added_or_moved,0
maglic_prf_eco,eco_nets_rerouted,614
maglic_prf_eco,excepted_endpoints,140
maglic_prf_eco,exceptions,13
maglic_prf_eco,hold_slack_ns,0.070455
maglic_prf_eco,max_delays_ns,7.5
maglic_prf_eco,period_ns,7.5
maglic_prf_eco,power_mw,39.4826
maglic_prf_eco,setup_slack_ns,0.40856
maglic_prf_eco,synth_cells,34512
maglic_prf_eco,timed_endpoints,22704
maglic_prf_eco,wire_length_um,2.6812e+06
