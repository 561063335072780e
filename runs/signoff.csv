name,figure,value
trc_lane,bench_pixel_rate_mpps,529.5
trc_lane,bench_solver_macs,12
trc_lane,cell_area_um2,4651.27
trc_lane,core_area_um2,16462.7
trc_lane,die_area_um2,17620.5
trc_lane,excepted_endpoints,0
trc_lane,exceptions,9
trc_lane,hold_slack_ns,0.007219
trc_lane,period_ns,0.943
trc_lane,power_mw,32.8711
trc_lane,setup_slack_ns,0.013077
trc_lane,synth_cells,28257
trc_lane,timed_endpoints,26006
trc_lane,wire_length_um,207363
trc_top,bench_pixel_rate_mpps,529.5
trc_top,bench_solver_macs,12
trc_top,cell_area_um2,6078.29
trc_top,core_area_um2,162350
trc_top,die_area_um2,162350
trc_top,excepted_endpoints,2496
trc_top,exceptions,23
trc_top,hold_slack_ns,0.006149
trc_top,max_delays_ns,0.943
trc_top,period_ns,0.943
trc_top,power_mw,278.998
trc_top,setup_slack_ns,0.007561
trc_top,solver_issue_rate_mhz,1059
trc_top,synth_cells,25008
trc_top,timed_endpoints,62984
trc_top,wire_length_um,475286
