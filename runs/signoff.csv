name,figure,value
cce,bench_cycles,32000
cce,bench_pixels_per_cycle,1
cce,bench_workload_end_ns,357030
cce,bench_workload_start_ns,124397
cce,cell_area_um2,785007
cce,core_area_um2,2.96023e+06
cce,die_area_um2,3.25757e+06
cce,excepted_endpoints,1720
cce,exceptions,19
cce,hold_slack_ns,0.100661
cce,max_delays_ns,7.27
cce,period_ns,7.27
cce,power_mw,116.56
cce,setup_slack_ns,0.234712
cce,synth_cells,38721
cce,throughput_mpixel_s,137.552
cce,timed_endpoints,39386
cce,wire_length_um,4.40084e+06
