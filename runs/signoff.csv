name,figure,value
ecf_band,bench_eig_wait_max_cycles,1821
ecf_band,bench_pixel_rate_mpps,57.511
ecf_band,bench_rate_end_ns,436202
ecf_band,bench_rate_start_ns,97901.5
ecf_band,bench_solve_max_cycles,436
ecf_band,cell_area_um2,919574
ecf_band,core_area_um2,2.39783e+06
ecf_band,die_area_um2,2.42077e+06
ecf_band,excepted_endpoints,2270
ecf_band,exceptions,16
ecf_band,hold_slack_ns,0.050872
ecf_band,max_delays_ns,48.695
ecf_band,period_ns,40
ecf_band,power_mw,53.6621
ecf_band,setup_slack_ns,0.09522
ecf_band,synth_cells,40154
ecf_band,timed_endpoints,39856
ecf_band,wire_length_um,2.50252e+06
ecf_top,bench_eig_wait_max_cycles,1821
ecf_top,bench_pixel_rate_mpps,57.511
ecf_top,bench_rate_end_ns,436202
ecf_top,bench_rate_start_ns,97901.5
ecf_top,bench_solve_max_cycles,436
ecf_top,cell_area_um2,820733
ecf_top,core_area_um2,1.15255e+07
ecf_top,die_area_um2,1.15665e+07
ecf_top,excepted_endpoints,927
ecf_top,exceptions,25
ecf_top,hold_slack_ns,0.050093
ecf_top,max_delays_ns,48.695
ecf_top,period_ns,40
ecf_top,power_mw,252.138
ecf_top,setup_slack_ns,0.04337
ecf_top,synth_cells,48051
ecf_top,timed_endpoints,28675
ecf_top,wire_length_um,3.37314e+06
