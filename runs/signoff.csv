name,figure,value
brolga_kf,bench_cycles_per_track,40
brolga_kf,bench_latency_cycles,177
brolga_kf,cell_area_um2,432176
brolga_kf,core_area_um2,6.76841e+06
brolga_kf,die_area_um2,6.962e+06
brolga_kf,excepted_endpoints,2802
brolga_kf,exceptions,21
brolga_kf,hold_slack_ns,0.175097
brolga_kf,max_delays_ns,9.4
brolga_kf,period_ns,6.4
brolga_kf,power_mw,91.6929
brolga_kf,setup_slack_ns,0.296195
brolga_kf,synth_cells,10430
brolga_kf,timed_endpoints,28204
brolga_kf,wire_length_um,3.93459e+06
kf_partition,bench_cycles_per_track,40
kf_partition,bench_latency_cycles,177
kf_partition,cell_area_um2,745729
kf_partition,core_area_um2,1.12861e+06
kf_partition,die_area_um2,1.14703e+06
kf_partition,excepted_endpoints,4674
kf_partition,exceptions,9
kf_partition,hold_slack_ns,0.036018
kf_partition,max_delays_ns,3.4
kf_partition,period_ns,6.4
kf_partition,power_mw,14.8146
kf_partition,setup_slack_ns,0.054717
kf_partition,synth_cells,33926
kf_partition,timed_endpoints,41218
kf_partition,wire_length_um,2.86895e+06
