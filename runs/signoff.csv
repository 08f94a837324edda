name,figure,value
bcr_quad,bench_burst_spacing_cycles,2
bcr_quad,bench_cycles,6202
bcr_quad,bench_edges_per_cycle,128
bcr_quad,bench_log_updates_per_burst,1
bcr_quad,cell_area_um2,747228
bcr_quad,core_area_um2,1.99744e+06
bcr_quad,die_area_um2,2.02222e+06
bcr_quad,excepted_endpoints,6826
bcr_quad,exceptions,7
bcr_quad,hold_slack_ns,0.064979
bcr_quad,max_delays_ns,5.5
bcr_quad,period_ns,8.695
bcr_quad,power_mw,35.6491
bcr_quad,setup_slack_ns,0.1413
bcr_quad,synth_cells,46119
bcr_quad,timed_endpoints,26450
bcr_quad,wire_length_um,3.79687e+06
skathi_bcr,bench_burst_spacing_cycles,2
skathi_bcr,bench_cycles,6202
skathi_bcr,bench_edges_per_cycle,128
skathi_bcr,bench_log_updates_per_burst,1
skathi_bcr,cell_area_um2,310821
skathi_bcr,core_area_um2,1.04175e+07
skathi_bcr,die_area_um2,1.04729e+07
skathi_bcr,excepted_endpoints,4262
skathi_bcr,exceptions,11
skathi_bcr,hold_slack_ns,0.096795
skathi_bcr,max_delays_ns,10.5
skathi_bcr,period_ns,8.695
skathi_bcr,power_mw,153.535
skathi_bcr,setup_slack_ns,0.281934
skathi_bcr,synth_cells,13174
skathi_bcr,timed_endpoints,17976
skathi_bcr,wire_length_um,1.44421e+06
skathi_bcr_eco,bench_burst_spacing_cycles,2
skathi_bcr_eco,bench_cycles,6202
skathi_bcr_eco,bench_edges_per_cycle,128
skathi_bcr_eco,bench_log_updates_per_burst,1
skathi_bcr_eco,cell_area_um2,309090
skathi_bcr_eco,core_area_um2,1.03475e+07
skathi_bcr_eco,die_area_um2,1.04028e+07
skathi_bcr_eco,excepted_endpoints,4458
skathi_bcr_eco,exceptions,10
skathi_bcr_eco,hold_slack_ns,0.092557
skathi_bcr_eco,max_delays_ns,8
skathi_bcr_eco,period_ns,8.695
skathi_bcr_eco,power_mw,146.077
skathi_bcr_eco,setup_slack_ns,0.229838
skathi_bcr_eco,synth_cells,13116
skathi_bcr_eco,timed_endpoints,18176
skathi_bcr_eco,wire_length_um,1.44227e+06
