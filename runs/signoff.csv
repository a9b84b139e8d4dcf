name,figure,value
maglic_prf,bench_peak_cycles,3350
maglic_prf,bench_peaks_per_s,39811
maglic_prf,bench_workload_from_ns,103856
maglic_prf,bench_workload_to_ns,355046
maglic_prf,cell_area_um2,649201
maglic_prf,core_area_um2,2.27898e+06
maglic_prf,die_area_um2,2.30651e+06
maglic_prf,excepted_endpoints,140
maglic_prf,exceptions,13
maglic_prf,hold_slack_ns,0.050212
maglic_prf,max_delays_ns,7.5
maglic_prf,period_ns,7.5
maglic_prf,power_mw,39.3806
maglic_prf,setup_slack_ns,0.30647
maglic_prf,synth_cells,34392
maglic_prf,timed_endpoints,22627
maglic_prf,wire_length_um,2.69019e+06
