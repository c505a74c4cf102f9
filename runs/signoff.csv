name,figure,value
brc,cell_area_um2,899.499
brc,core_area_um2,92732
brc,die_area_um2,95255.9
brc,hold_slack_ns,-0.010215
brc,period_ns,0.941
brc,setup_slack_ns,-0.007514
brc,synth_cells,5065
brc_lane,cell_area_um2,8900.38
brc_lane,core_area_um2,14066.3
brc_lane,die_area_um2,14584.7
brc_lane,hold_slack_ns,-0.020549
brc_lane,period_ns,0.941
brc_lane,power_mw,31.2094
brc_lane,setup_slack_ns,-0.330061
brc_lane,synth_cells,50257
