name,figure,value
trc_lane,bench_pixel_rate_mpps,529.5
trc_lane,bench_solver_macs,12
trc_lane,cell_area_um2,4702.05
trc_lane,core_area_um2,16462.7
trc_lane,die_area_um2,17620.5
trc_lane,excepted_endpoints,0
trc_lane,exceptions,9
trc_lane,hold_slack_ns,0.008079
trc_lane,period_ns,0.943
trc_lane,power_mw,32.8919
trc_lane,setup_slack_ns,0.0031
trc_lane,synth_cells,27934
trc_lane,timed_endpoints,26030
trc_lane,wire_length_um,209575
