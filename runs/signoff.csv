name,figure,value
brolga_kf,bench_cycles_per_track,40
brolga_kf,bench_latency_cycles,177
brolga_kf,cell_area_um2,432571
brolga_kf,core_area_um2,6.76841e+06
brolga_kf,die_area_um2,6.962e+06
brolga_kf,excepted_endpoints,2680
brolga_kf,exceptions,21
brolga_kf,hold_slack_ns,0.033975
brolga_kf,max_delays_ns,9.4
brolga_kf,period_ns,6.4
brolga_kf,power_mw,82.1679
brolga_kf,setup_slack_ns,0.04293
brolga_kf,synth_cells,10410
brolga_kf,timed_endpoints,28029
brolga_kf,wire_length_um,3.96525e+06
kf_partition,bench_cycles_per_track,40
kf_partition,bench_latency_cycles,177
kf_partition,cell_area_um2,708521
kf_partition,core_area_um2,1.15535e+06
kf_partition,die_area_um2,1.17396e+06
kf_partition,excepted_endpoints,4420
kf_partition,exceptions,9
kf_partition,hold_slack_ns,0.015596
kf_partition,max_delays_ns,3.4
kf_partition,period_ns,6.4
kf_partition,power_mw,12.454
kf_partition,setup_slack_ns,0.060548
kf_partition,synth_cells,31537
kf_partition,timed_endpoints,39311
kf_partition,wire_length_um,2.79854e+06
