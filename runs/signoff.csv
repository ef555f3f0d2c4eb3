name,figure,value
stp_engine,cell_area_um2,3740.18
stp_engine,core_area_um2,11554.8
stp_engine,die_area_um2,12033.5
stp_engine,excepted_endpoints,0
stp_engine,exceptions,3
stp_engine,hold_slack_ns,0.005408
stp_engine,period_ns,0.952
stp_engine,power_mw,29.0567
stp_engine,setup_slack_ns,0.004065
stp_engine,synth_cells,24747
stp_engine,timed_endpoints,13394
stp_engine,wire_length_um,138289
stp_top,bench_bank_conflict_permille,192
stp_top,bench_lane_features_per_kcycle,1292
stp_top,bench_pixel_latency_cycles,12
stp_top,bench_round_trip_cycles,5
stp_top,cell_area_um2,13350
stp_top,core_area_um2,130922
stp_top,die_area_um2,134131
stp_top,excepted_endpoints,194
stp_top,exceptions,13
stp_top,hold_slack_ns,0.008088
stp_top,max_delays_ns,25.472
stp_top,period_ns,0.952
stp_top,power_mw,232.558
stp_top,setup_slack_ns,0.009584
stp_top,synth_cells,78677
stp_top,timed_endpoints,60423
stp_top,wire_length_um,1.01261e+06
