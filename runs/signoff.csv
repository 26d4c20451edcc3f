name,figure,value
gce,bench_corrected_points_per_kcycle,250
gce,bench_cycles,31680
gce,bench_lanes,1
gce,cell_area_um2,3.23831e+06
gce,core_area_um2,6.32526e+06
gce,die_area_um2,6.43704e+06
gce,excepted_endpoints,588
gce,exceptions,10
gce,hold_slack_ns,0.058486
gce,multicycles,3
gce,period_ns,7.5
gce,power_mw,85.3257
gce,setup_slack_ns,0.190311
gce,synth_cells,145563
gce,throughput_per_lane,250
gce,timed_endpoints,137770
gce,wire_length_um,1.1184e+07
gce_eco,bench_corrected_points_per_kcycle,250
gce_eco,bench_cycles,31680
gce_eco,bench_lanes,1
gce_eco,cell_area_um2,3.23097e+06
gce_eco,core_area_um2,6.32526e+06
gce_eco,die_area_um2,6.43704e+06
gce_eco,eco_cells,67
gce_eco,excepted_endpoints,588
gce_eco,exceptions,10
gce_eco,hold_slack_ns,0.100396
gce_eco,multicycles,3
gce_eco,period_ns,7.5
gce_eco,power_mw,85.3185
gce_eco,setup_slack_ns,0.208794
gce_eco,synth_cells,145537
gce_eco,throughput_per_lane,250
gce_eco,timed_endpoints,137804
gce_eco,wire_length_um,1.15503e+07
