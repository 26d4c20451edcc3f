name,figure,value
gce,bench_corrected_points_per_kcycle,250
gce,bench_cycles,31680
gce,bench_lanes,1
gce,cell_area_um2,3.35789e+06
gce,core_area_um2,6.32526e+06
gce,die_area_um2,6.43704e+06
gce,excepted_endpoints,588
gce,exceptions,10
gce,hold_slack_ns,0.129095
gce,multicycles,3
gce,period_ns,7.5
gce,power_mw,85.0757
gce,setup_slack_ns,0.244337
gce,synth_cells,144677
gce,throughput_per_lane,250
gce,timed_endpoints,136289
gce,wire_length_um,1.14405e+07
