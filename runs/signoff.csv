name,figure,value
cyanite_rre,bench_beat_cycles,3.993
cyanite_rre,cell_area_um2,9819.6
cyanite_rre,core_area_um2,35981.1
cyanite_rre,die_area_um2,37645.8
cyanite_rre,excepted_endpoints,8
cyanite_rre,exceptions,4
cyanite_rre,hold_slack_ns,0.008991
cyanite_rre,max_delays_ns,0.8
cyanite_rre,period_ns,1
cyanite_rre,power_mw,74.1591
cyanite_rre,setup_slack_ns,0.036806
cyanite_rre,synth_cells,46378
cyanite_rre,timed_endpoints,65348
cyanite_rre,wire_length_um,589391
