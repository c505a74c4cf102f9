name,figure,value
brc,bench_capacity_gsps,3.7194
brc,cell_area_um2,1262.73
brc,core_area_um2,92732
brc,die_area_um2,95255.9
brc,excepted_endpoints,98
brc,exceptions,13
brc,hold_slack_ns,0.016304
brc,max_delays_ns,0.941
brc,period_ns,0.941
brc,power_mw,222.718
brc,setup_slack_ns,0.008217
brc,synth_cells,5970
brc,timed_endpoints,6504
brc,wire_length_um,227734
brc_eco,bench_capacity_gsps,3.7194
brc_eco,cell_area_um2,1269.54
brc_eco,core_area_um2,92732
brc_eco,die_area_um2,95255.9
brc_eco,excepted_endpoints,98
brc_eco,exceptions,13
brc_eco,hold_slack_ns,0.011396
brc_eco,max_delays_ns,0.941
brc_eco,period_ns,0.941
brc_eco,power_mw,221.736
brc_eco,setup_slack_ns,0.002018
brc_eco,synth_cells,5970
brc_eco,timed_endpoints,6504
brc_eco,wire_length_um,226668
brc_lane,bench_capacity_gsps,3.7194
brc_lane,cell_area_um2,8074.93
brc_lane,core_area_um2,14066.3
brc_lane,die_area_um2,14584.7
brc_lane,excepted_endpoints,502
brc_lane,exceptions,18
brc_lane,hold_slack_ns,0.006935
brc_lane,max_delays_ns,0.941
brc_lane,period_ns,0.941
brc_lane,power_mw,28.7641
brc_lane,setup_slack_ns,0.011864
brc_lane,synth_cells,48728
brc_lane,timed_endpoints,35379
brc_lane,wire_length_um,286254
brc_lane_eco,bench_capacity_gsps,3.7194
brc_lane_eco,cell_area_um2,8028.24
brc_lane_eco,core_area_um2,14066.3
brc_lane_eco,die_area_um2,14584.7
brc_lane_eco,excepted_endpoints,502
brc_lane_eco,exceptions,18
brc_lane_eco,hold_slack_ns,0.00323
brc_lane_eco,max_delays_ns,0.941
brc_lane_eco,period_ns,0.941
brc_lane_eco,power_mw,28.518
brc_lane_eco,setup_slack_ns,0.003111
brc_lane_eco,synth_cells,48844
brc_lane_eco,timed_endpoints,34873
brc_lane_eco,wire_length_um,281573
