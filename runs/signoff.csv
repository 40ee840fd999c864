name,figure,value
cyanite_rre,bench_beat_cycles,3.993
cyanite_rre,cell_area_um2,10100.7
cyanite_rre,core_area_um2,35981.1
cyanite_rre,die_area_um2,37645.8
cyanite_rre,excepted_endpoints,8
cyanite_rre,exceptions,4
cyanite_rre,hold_slack_ns,0.008215
cyanite_rre,max_delays_ns,0.8
cyanite_rre,period_ns,1
cyanite_rre,power_mw,74.7472
cyanite_rre,setup_slack_ns,0.108611
cyanite_rre,synth_cells,46976
cyanite_rre,timed_endpoints,65636
cyanite_rre,wire_length_um,612532
cyanite_rre_1g1,bench_beat_cycles,3.993
cyanite_rre_1g1,cell_area_um2,10203.2
cyanite_rre_1g1,core_area_um2,35981.1
cyanite_rre_1g1,die_area_um2,37645.8
cyanite_rre_1g1,excepted_endpoints,8
cyanite_rre_1g1,exceptions,4
cyanite_rre_1g1,hold_slack_ns,0.01063
cyanite_rre_1g1,max_delays_ns,0.8
cyanite_rre_1g1,period_ns,0.909
cyanite_rre_1g1,power_mw,79.2913
cyanite_rre_1g1,setup_slack_ns,0.041941
cyanite_rre_1g1,synth_cells,47074
cyanite_rre_1g1,timed_endpoints,65632
cyanite_rre_1g1,wire_length_um,606216
cyanite_rre_eco2,bench_beat_cycles,3.993
cyanite_rre_eco2,cell_area_um2,10203.2
cyanite_rre_eco2,core_area_um2,35981.1
cyanite_rre_eco2,die_area_um2,37645.8
cyanite_rre_eco2,excepted_endpoints,8
cyanite_rre_eco2,exceptions,4
cyanite_rre_eco2,hold_slack_ns,0.01063
cyanite_rre_eco2,max_delays_ns,0.8
cyanite_rre_eco2,period_ns,1
cyanite_rre_eco2,power_mw,75.2459
cyanite_rre_eco2,setup_slack_ns,0.104724
cyanite_rre_eco2,synth_cells,47233
cyanite_rre_eco2,timed_endpoints,65634
cyanite_rre_eco2,wire_length_um,608236
cyanite_rre_eco2_1g1,bench_beat_cycles,3.993
cyanite_rre_eco2_1g1,cell_area_um2,10203.2
cyanite_rre_eco2_1g1,core_area_um2,35981.1
cyanite_rre_eco2_1g1,die_area_um2,37645.8
cyanite_rre_eco2_1g1,excepted_endpoints,8
cyanite_rre_eco2_1g1,exceptions,4
cyanite_rre_eco2_1g1,hold_slack_ns,0.01063
cyanite_rre_eco2_1g1,max_delays_ns,0.8
cyanite_rre_eco2_1g1,period_ns,0.909
cyanite_rre_eco2_1g1,power_mw,79.3113
cyanite_rre_eco2_1g1,setup_slack_ns,0.042864
cyanite_rre_eco2_1g1,synth_cells,47233
cyanite_rre_eco2_1g1,timed_endpoints,65634
cyanite_rre_eco2_1g1,wire_length_um,608236
cyanite_rre_l6,bench_beat_cycles,3.079
cyanite_rre_l6,cell_area_um2,12441.7
cyanite_rre_l6,core_area_um2,47559.3
cyanite_rre_l6,die_area_um2,49470.3
cyanite_rre_l6,excepted_endpoints,8
cyanite_rre_l6,exceptions,4
cyanite_rre_l6,hold_slack_ns,0.008064
cyanite_rre_l6,max_delays_ns,0.8
cyanite_rre_l6,period_ns,1
cyanite_rre_l6,power_mw,103.953
cyanite_rre_l6,setup_slack_ns,0.040685
cyanite_rre_l6,synth_cells,57232
cyanite_rre_l6,timed_endpoints,79180
cyanite_rre_l6,wire_length_um,846638
