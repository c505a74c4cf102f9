run,level,stage,wns_ps,tns_ps,hold_wns_ps,overflow,drc,cells,area_um2,record
lane_first_synthesis,brc_lane,synth,,,,,,55412,7438.9,lane_first_synthesis.rst
lane_gplace,brc_lane,3_1_gplace,-102.65,-16719.6,,,,55030,8576.7,lane_placement.rst
lane_place,brc_lane,3_place,-9.75,-336.0,-0.21,,,55345,8133.2,lane_placement.rst
top_place_first,brc,3_place,-657.40,-4109.5,-27.79,,,6806,,top_placement.rst
top_place,brc,3_place,-31.71,-342.2,-27.32,,,6412,,top_placement.rst
lane_place_scan_en_tree,brc_lane,3_place,-13.79,-354.2,-0.21,,,55739,8259.6,lane_placement.rst
lane_cts,brc_lane,4_cts,-0.64,-1.0,6.86,,,61180,8847.1,lane_placement.rst
lane_route_first,brc_lane,5_route,,,,,21704,,,lane_placement.rst
lane_place_chains_removed,brc_lane,3_place,-7.93,-249.0,,,,55738,8263.1,lane_route.rst
lane_cts_scan_hold,brc_lane,4_cts,-0.87,-0.9,6.74,,,61222,8849.9,lane_route.rst
lane_grt_layer_adjust,brc_lane,5_1_grt,-58.33,-426.5,-24.25,,,61877,8900.4,lane_route.rst
top_cts_tree_builder,brc,4_cts,-261.76,-25874.9,-114.29,,,,,top_clock_tree.rst
top_cts_own_structure,brc,4_cts,0.43,0.0,8.42,,,,,top_clock_tree.rst
lane_route_second,brc_lane,5_route,,,,,5,,,lane_route.rst
top_route_early_views,brc,5_route,,,,,9,,,top_route.rst
lane_route_completed,brc_lane,5_2_droute,,,,,0,61877,8900.4,lane_route.rst
lane_final_from_droute,brc_lane,6_final,-57.09,-158.3,-13.58,,,61877,8900.4,signoff_first_pass.rst
lane_signoff_first,brc_lane,signoff,-57.09,,-13.58,,,61877,8900.4,signoff_first_pass.rst
top_route_cts_views,brc,5_2_droute,,,,,9,,,top_route.rst
top_final_cts_views,brc,6_final,-34.96,-344.9,3.38,,9,7918,63754.8,top_route.rst
top_signoff_first,brc,signoff,-7.51,,-10.22,,,7918,63754.8,signoff_first_pass.rst
lane_second_synthesis,brc_lane,synth,,,,,,,6969.2,lane_second_pass.rst
lane_second_gplace,brc_lane,3_1_gplace,-121.02,-20177.2,,,,,,lane_second_pass.rst
lane_second_place,brc_lane,3_place,-6.74,-138.0,-0.07,,,54811,8240.9,lane_second_pass.rst
lane_second_cts,brc_lane,4_cts,-1.13,-1.1,8.63,,,57601,8638.3,lane_second_pass.rst
lane_second_grt,brc_lane,5_1_grt,-10.33,-191.3,7.42,1,,57744,8650.7,lane_second_pass.rst
lane_second_route_killed,brc_lane,5_2_droute,,,,,12775,,,lane_second_pass.rst
lane_second_route,brc_lane,5_2_droute,14.45,0.0,4.55,,0,57744,8650.7,lane_second_pass.rst
lane_second_repair,brc_lane,5_route,14.45,0.0,5.29,,0,57744,8650.7,lane_second_pass.rst
lane_eco_reroute,brc_lane,5_route,,,,,533875,,,lane_eco.rst
lane_eco_flavours,brc_lane,5_route,2.47,,-5.58,,,,,lane_eco.rst
lane_attempt2_grt,brc_lane,5_1_grt,-11.73,-198.0,6.69,3,,53002,8183.7,lane_utilization_attempt2.rst
top_second_cts,brc,4_cts,-10.90,,,,,,,top_second_pass.rst
top_second_grt,brc,5_1_grt,-38.33,-461.9,-11.98,,,8919,,top_second_pass.rst
top_second_route_lost,brc,5_2_droute,,,,,2971,,,top_second_pass.rst
top_early_cts,brc,4_cts,0.98,0.0,8.59,,,8904,63867.5,top_second_pass.rst
top_early_grt,brc,5_1_grt,-471.14,-24701.3,-2.54,8,,9939,63952.8,top_second_pass.rst
top_early_grt_reserves,brc,5_1_grt,0.19,0.0,10.38,0,,,,top_second_pass.rst
lane_third_gplace,brc_lane,3_1_gplace,-237.93,-81935.9,-0.19,,,,,lane_third_pass.rst
lane_third_place,brc_lane,3_place,-9.32,-170.4,-0.13,,,50626,7849.6,lane_third_pass.rst
lane_third_cts,brc_lane,4_cts,0.27,0.0,7.98,,,52814,8165.9,lane_third_pass.rst
lane_third_grt,brc_lane,5_1_grt,-11.73,-198.0,6.69,3,,53004,8183.9,lane_third_pass.rst
lane_third_route,brc_lane,5_2_droute,-3.11,,4.09,,0,53004,8183.9,lane_third_pass.rst
lane_third_final,brc_lane,6_final,0.78,0.0,5.22,,0,53004,8183.9,lane_third_pass.rst
lane_third_signoff,brc_lane,signoff,0.78,,0.19,,0,53004,8183.9,lane_third_pass.rst
top_third_cts,brc,4_cts,-10.36,-10.4,8.60,,,8905,63871.2,top_third_pass.rst
top_third_grt,brc,5_1_grt,-47.15,-47.2,10.68,0,,9168,63897.5,top_third_pass.rst
lane_attempt3_cts,brc_lane,4_cts,-1.32,-1.4,8.05,,,,8011.6,lane_utilization_attempt3.rst
lane_attempt3_grt,brc_lane,5_1_grt,-12.25,-268.7,4.04,10,,52989,8028.7,lane_utilization_attempt3.rst
lane_attempt3_grt_80ps,brc_lane,5_1_grt,-11.99,-271.1,-8.77,5,,53008,8060.8,lane_utilization_attempt3.rst
top_third_route,brc,5_2_droute,-27.70,,0.76,,18,9168,63897.5,top_third_pass.rst
top_third_final,brc,6_final,-5.96,-6.0,4.95,,18,9168,63897.5,top_third_pass.rst
top_third_signoff,brc,signoff,-5.96,-6.0,4.9,,18,9146,,top_third_pass.rst
lane_fourth_place,brc_lane,3_place,-7.74,-153.5,-0.20,,,50640,7684.4,lane_fourth_pass.rst
lane_fourth_cts,brc_lane,4_cts,-2.25,-3.3,8.48,,,52916,8006.1,lane_fourth_pass.rst
lane_fourth_grt,brc_lane,5_1_grt,-7.51,-177.3,6.70,4,,53126,8025.4,lane_fourth_pass.rst
lane_fourth_route,brc_lane,5_2_droute,3.08,,0.98,,0,53126,8025.4,lane_fourth_pass.rst
lane_fourth_final,brc_lane,6_final,3.08,0.0,3.76,,0,53126,8025.4,lane_fourth_pass.rst
lane_fourth_signoff_first,brc_lane,signoff,3.09,,-3.45,,0,53126,8025.4,lane_fourth_pass.rst
lane_fourth_signoff,brc_lane,signoff,3.09,,1.56,,0,53126,8025.4,lane_fourth_pass.rst
top_trial_grt,brc,5_1_grt,0.54,0.0,20.13,,,,,top_fourth_pass.rst
top_trial_4a_final,brc,6_final,14.88,0.0,10.36,,0,11496,64113.7,top_fourth_pass.rst
top_ports_final,brc,6_final,1.02,0.0,17.72,,0,11487,64119.8,top_fourth_pass.rst
top_ports_signoff,brc,signoff,1.02,,16.4,,0,11487,,top_fourth_pass.rst
top_fourth_grt,brc,5_1_grt,0.48,0.0,19.91,1,,11459,64118.1,top_fourth_pass.rst
top_fourth_route,brc,5_2_droute,-29.64,-142.9,14.82,,0,11459,64118.1,top_fourth_pass.rst
top_fourth_final,brc,6_final,0.31,0.0,14.82,,0,11459,64118.1,top_fourth_pass.rst
top_fourth_signoff,brc,signoff,0.31,,14.8,,0,11437,,top_fourth_pass.rst
lane_eco_first_copy,brc_lane,6_final,-78.70,,,,,53129,,lane_eco_1_2.rst
lane_eco_dev_signoff,brc_lane,signoff,3.11,,3.23,,0,53139,8028.2,lane_eco_1_2.rst
top_eco_dev_signoff,brc,signoff,0.50,,14.8,,0,11437,,top_eco_1_2.rst
rebuild_1_1_lane_signoff,brc_lane,signoff,3.09,,1.56,,0,53126,8025.4,release_1_2.rst
rebuild_1_1_top_signoff,brc,signoff,20.28,,15.27,,0,11550,,release_1_2.rst
clean_d75cde8_lane_signoff,brc_lane,signoff,3.09,,1.56,,0,53126,8025.4,release_1_2.rst
clean_d75cde8_top_grt,brc,5_1_grt,-15.78,-97.83,20.03,,,11509,,top_slew_fix.rst
clean_d75cde8_top_final,brc,6_final,2.02,0,11.40,,,11509,,top_slew_fix.rst
clean_d75cde8_top_signoff,brc,signoff,2.02,,11.40,,0,11487,,release_1_2.rst
clean_2d3b822_lane_signoff,brc_lane,signoff,3.09,,1.56,,0,53126,8025.4,release_1_2.rst
clean_2d3b822_top_grt,brc,5_1_grt,-23.29,-239.40,20.01,,,11569,,release_1_2.rst
clean_2d3b822_top_final,brc,6_final,4.37,0,16.15,,,11569,,release_1_2.rst
clean_2d3b822_top_signoff,brc,signoff,4.37,,16.15,,0,11547,,release_1_2.rst
clean_2d3b822_lane_eco_signoff,brc_lane,signoff,3.11,,3.23,,0,53139,8028.2,release_1_2.rst
clean_2d3b822_top_eco_signoff,brc,signoff,3.19,,16.15,,0,11547,,release_1_2.rst
clean_aa8ed17_lane_signoff,brc_lane,signoff,3.09,,1.56,,0,53126,8025.4,release_1_2.rst
clean_aa8ed17_top_grt,brc,5_1_grt,-15.78,-97.83,20.03,,,11509,,release_1_2.rst
clean_aa8ed17_top_final,brc,6_final,2.02,0,11.40,,,11509,,release_1_2.rst
clean_aa8ed17_top_signoff,brc,signoff,2.02,,11.40,,0,11487,,release_1_2.rst
clean_aa8ed17_lane_eco_signoff,brc_lane,signoff,3.11,,3.23,,0,53139,8028.2,release_1_2.rst
clean_aa8ed17_top_eco_signoff,brc,signoff,2.02,,11.40,,0,11487,,release_1_2.rst
clean_5822602_lane_signoff,brc_lane,signoff,9.14,,-51.97,,0,53253,8077.3,release_1_3.rst
clean_5822602_top_signoff,brc,signoff,10.48,,13.08,,0,11382,,release_1_3.rst
clean_65328ba_lane_signoff,brc_lane,signoff,11.86,,6.94,,0,53261,8074.9,release_1_3.rst
clean_65328ba_top_signoff,brc,signoff,8.22,,16.30,,0,11521,,release_1_3.rst
clean_c58a8f1_lane_signoff,brc_lane,signoff,11.86,,6.94,,0,53261,8074.9,release_1_3.rst
clean_c58a8f1_top_signoff,brc,signoff,8.22,,16.30,,0,11521,,release_1_3.rst
