name,figure,value
cce,bench_cycles,32000
cce,bench_pixels_per_cycle,1
cce,bench_workload_end_ns,357030
cce,bench_workload_start_ns,124397
cce,cell_area_um2,785851
cce,core_area_um2,2.96023e+06
cce,die_area_um2,3.25757e+06
cce,excepted_endpoints,1700
cce,exceptions,18
cce,hold_slack_ns,0.099432
cce,max_delays_ns,7.27
cce,period_ns,7.27
cce,power_mw,178.527
cce,setup_slack_ns,0.30858
cce,synth_cells,39166
cce,throughput_mpixel_s,137.552
cce,timed_endpoints,39568
cce,wire_length_um,4.5467e+06
