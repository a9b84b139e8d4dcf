name,figure,value
maglic_prf,bench_peak_cycles,3350
maglic_prf,bench_peaks_per_s,39811
maglic_prf,bench_workload_from_ns,103856
maglic_prf,bench_workload_to_ns,355046
maglic_prf,cell_area_um2,654469
maglic_prf,core_area_um2,2.2204e+06
maglic_prf,die_area_um2,2.24568e+06
maglic_prf,excepted_endpoints,140
maglic_prf,exceptions,13
maglic_prf,hold_slack_ns,0.063574
maglic_prf,max_delays_ns,7.5
maglic_prf,period_ns,7.5
maglic_prf,power_mw,40.5338
maglic_prf,setup_slack_ns,0.406946
maglic_prf,synth_cells,34392
maglic_prf,timed_endpoints,22627
maglic_prf,wire_length_um,2.66284e+06
maglic_prf_eco,bench_peak_cycles,3350
maglic_prf_eco,bench_peaks_per_s,39811
maglic_prf_eco,bench_workload_from_ns,103856
maglic_prf_eco,bench_workload_to_ns,355046
maglic_prf_eco,cell_area_um2,656140
maglic_prf_eco,core_area_um2,2.2204e+06
maglic_prf_eco,die_area_um2,2.24568e+06
maglic_prf_eco,eco_cells_added_or_moved,224
maglic_prf_eco,eco_cells_removed,90
maglic_prf_eco,eco_cells_resized,0
maglic_prf_eco,excepted_endpoints,140
maglic_prf_eco,exceptions,13
maglic_prf_eco,hold_slack_ns,0.064211
maglic_prf_eco,max_delays_ns,7.5
maglic_prf_eco,period_ns,7.5
maglic_prf_eco,power_mw,40.6531
maglic_prf_eco,setup_slack_ns,0.407514
maglic_prf_eco,synth_cells,34512
maglic_prf_eco,timed_endpoints,22674
maglic_prf_eco,wire_length_um,2.68664e+06
