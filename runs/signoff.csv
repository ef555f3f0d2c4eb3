name,figure,value
stp_engine,cell_area_um2,3740.18
stp_engine,core_area_um2,11554.8
stp_engine,die_area_um2,12033.5
stp_engine,excepted_endpoints,0
stp_engine,exceptions,2
stp_engine,hold_slack_ns,0.005408
stp_engine,period_ns,0.952
stp_engine,power_mw,29.0567
stp_engine,setup_slack_ns,0.004065
stp_engine,synth_cells,24747
stp_engine,timed_endpoints,13394
stp_engine,wire_length_um,138289
