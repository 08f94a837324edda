name,figure,value
bcr_quad,bench_burst_spacing_cycles,2
bcr_quad,bench_cycles,6202
bcr_quad,bench_edges_per_cycle,128
bcr_quad,bench_log_updates_per_burst,1
bcr_quad,cell_area_um2,737837
bcr_quad,core_area_um2,1.98224e+06
bcr_quad,die_area_um2,2.00693e+06
bcr_quad,excepted_endpoints,6872
bcr_quad,exceptions,7
bcr_quad,hold_slack_ns,0.100443
bcr_quad,max_delays_ns,8
bcr_quad,period_ns,8.695
bcr_quad,power_mw,33.8801
bcr_quad,setup_slack_ns,-0.305795
bcr_quad,synth_cells,46158
bcr_quad,timed_endpoints,26497
bcr_quad,wire_length_um,3.75646e+06
