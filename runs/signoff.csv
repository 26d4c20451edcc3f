name,figure,value
gce,bench_corrected_points_per_kcycle,249
gce,bench_cycles,31733
gce,bench_lanes,1
gce,cell_area_um2,4.94076e+06
gce,core_area_um2,7.92965e+06
gce,die_area_um2,8.05475e+06
gce,excepted_endpoints,588
gce,exceptions,10
gce,hold_slack_ns,0.127917
gce,multicycles,3
gce,period_ns,7.5
gce,power_mw,97.494
gce,setup_slack_ns,0.19567
gce,synth_cells,184474
gce,throughput_per_lane,249
gce,timed_endpoints,190555
gce,wire_length_um,1.57092e+07
